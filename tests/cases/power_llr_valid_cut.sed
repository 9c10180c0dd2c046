s/\.Y(llr_valid));/.Y(llr_valid_cut));/
