count_q*
