// ---------------------------------------------------------------------------
// fde_det_negate.v   Saturating negation of a 10-bit value
// ---------------------------------------------------------------------------
module fde_det_negate (
    input  wire [9:0] value,
    output wire [9:0] negated
);

    // The one value without a positive twin maps to the largest positive
    assign negated = (value == 10'h200) ? 10'h1FF : (~value + 10'd1);

endmodule
