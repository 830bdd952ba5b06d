// Block with a clock, one input and a two-bit output, for the views check
module rpe (clk_lnk,
    phy_valid,
    q);
 input clk_lnk;
 input phy_valid;
 output [1:0] q;

endmodule
