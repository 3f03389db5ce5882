# m_rst_n invalidates only FILLING, SPLITTING and pending entries
s/^  INVALIDATE_ALL_ON_M_RESET : true;/  INVALIDATE_ALL_ON_M_RESET : false;/
