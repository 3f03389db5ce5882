# the split engine injects into the slot behind a WRITE push
s/^\(  ENGINE_WAITS_BEHIND_WRITE *\): true;/\1: false;/
