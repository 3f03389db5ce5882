# f_rst_n clears the owed-beat count
s/^  discard := reads_in_dfi();/  discard := 0;/
