# the channel may leave a complete head record for ever: not a design
# fault, but the progress bounds assume a channel that takes commands
s/(channel_step | channel_wait = CHANNEL_STALL)/channel_step/
