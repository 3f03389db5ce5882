# split engine ignores the S1 claim on the last command entry
s/^  S1_PRIORITY        : true;/  S1_PRIORITY        : false;/
