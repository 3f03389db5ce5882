# every claim holds the L2 port closed for a second cycle, not only one
# that meets an accepted write
s/^  claim_held := claim & accepted_write;/  claim_held := claim;/
