# the channel ends the split at SPLIT_END but sends no SPLIT_DONE
s/^      ret_push(r);$/      -- SPLIT_DONE not sent/
