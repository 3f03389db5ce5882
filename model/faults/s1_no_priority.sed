# split engine ignores the S1 claim on the last command entry
s/^\(  S1_PRIORITY *\): true;/\1: false;/
