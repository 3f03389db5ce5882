# a claim that meets an accepted write is absorbed by the write's bubble:
# the L2 port does not stay closed for one more cycle
s/^\(  CLAIM_HOLD *\): true;/\1: false;/
