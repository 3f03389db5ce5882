# the split engine stops after its last WRITEBACK, checked in the
# return-to-idle run
s/^  settled() & engine_active & cmd_count < CMD_DEPTH$/  settled() \& engine_active \& cmd_count < CMD_DEPTH \& engine_line < LINES/
s/^  RESET_RUN : true;/  RESET_RUN : false;/
