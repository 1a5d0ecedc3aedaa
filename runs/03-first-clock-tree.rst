.. ---------------------------------------------------------------------------
.. 03-first-clock-tree.rst   First clock tree, before scan
.. ---------------------------------------------------------------------------

=========================
03 First Clock Tree
=========================

The clock stage was run once on the placement of run 03, before scan (commit
aea5ffd). The tree builder gave ``clk`` 17 levels and an insertion delay of
4.82 to 4.92 ns at ss, with 96 ps of skew. That is 1.7 ns over the 3.2 ns
limit. Setup after the tree was -1.30 ns (TNS -32.9 ns) and hold +0.12 ns at
ss. The fast corner was not run.

The low skew shows that the tree builder balanced every sink to the slowest
branch. The sinks include the sixteen SRAM clock pins and four clock gates
spread over a 2,160 um wide core, so a trunk from the west entry to the centre
of the macro field, with the leaves built from there, is the next step. This
run decided that the tree is built from a placed trunk rather than from the
clock pin alone.
