# the split engine stops after its last WRITEBACK, checked in the
# return-to-idle run
s/^  engine_active & cmd_count < CMD_DEPTH$/  engine_active \& cmd_count < CMD_DEPTH \& engine_line < LINES/
s/^  RESET_RUN : true;/  RESET_RUN : false;/
