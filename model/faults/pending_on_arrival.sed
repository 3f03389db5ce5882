# format, pending and VALID change when the record arrives
s/^\(  UPDATE_AT_BANK *\): true;/\1: false;/
