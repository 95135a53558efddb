s/drain_valid <= 1'b0;/drain_valid <= 1'bx;/
