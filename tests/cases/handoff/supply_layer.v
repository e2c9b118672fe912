// Port list for the supply-layer case of scripts/handoff_lef.py
module cmu (clk,
    result_valid);
 input clk;
 output result_valid;
endmodule
