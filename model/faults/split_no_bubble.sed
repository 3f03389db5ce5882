# split reads never claim an l2_req_ready bubble
s/^  SPLIT_CLAIMS_BUBBLE : true;/  SPLIT_CLAIMS_BUBBLE : false;/
