# SPLIT_DONE returns no credits for the drained writes
s/^  r.count := n;/  r.count := 0;/
