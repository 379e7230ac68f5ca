s/\.en      (in_valid | ds3_oof),/.en      (in_valid),/
/if (ds3_oof) begin/,/^      end$/d
