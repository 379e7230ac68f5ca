s/assign w_over = w_fill_before > FILL_W'(ES_BITS - 16);/assign w_over = w_fill_before > FILL_W'(ES_BITS - 32);/
