# a waiting split engine never claims an l2_req_ready bubble
s/^\(  SPLIT_CLAIMS_BUBBLE *\): true;/\1: false;/
