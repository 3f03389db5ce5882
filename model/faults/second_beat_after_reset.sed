# the partition leaves reset while the top still owes a WRITE's second beat
s/^\(  OWED_BEAT_BEFORE_RELEASE *\): true;/\1: false;/
