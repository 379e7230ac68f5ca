/if (ds3_oof) begin/,/^      end$/{/tracking   <= 1'b0;/d;}
