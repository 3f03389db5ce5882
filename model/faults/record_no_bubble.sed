# a waiting bank write never claims an l2_req_ready bubble
s/^  claim := (record_wait >= BUBBLE_WAIT$/  claim := (false/
