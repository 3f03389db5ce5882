# the partition's reset leaves the flag that makes the next beat a second
s/^\(  RESET_CLEARS_SECOND *\): true;/\1: false;/
