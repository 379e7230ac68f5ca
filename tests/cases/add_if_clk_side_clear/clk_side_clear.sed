s/negedge out_rst_n/negedge rst_n/
s/if (!out_rst_n)/if (!rst_n)/
