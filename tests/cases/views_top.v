// ---------------------------------------------------------------------------
// views_top.v   One fde block, to read its hand-off views back
// ---------------------------------------------------------------------------
module views_top;
    fde block ();
endmodule
