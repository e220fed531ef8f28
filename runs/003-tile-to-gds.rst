Tile from clock tree to GDS
===========================

The tile was taken from placement through its clock tree, global and detailed
routing, fill and the final report to its GDS and its views, first on the RTL
of e772b70 and again on that of 1747930, which regroups the clock gates and
gives the tile two output credits.

The tree is built with BUFx12 cells, estimated on M5 and held to 30 ps of
skew. The four SRAM clock pins are taken off the clock net before the tree is
built and hung on the nearest leaf net of the register tree afterwards. The
first try picked a leaf behind a clock gate for SRAM A (``clknet_0__11536_``),
which would have gated the SRAM's clock; the search now follows each leaf
back to ``clk`` through buffers alone::

    clock: u_receptor_mem.u_sram_b.u_sram/clk on clknet_leaf_81_clk, 16.9 um from its buffer
    clock: u_hit_buffer.u_bank0.u_sram/clk on clknet_leaf_41_clk, 5.2 um from its buffer

After the tree the constraints are read again, so that the ports count from
the registers' mean arrival, and setup and hold are repaired with a hold
margin of 15 ps at both corners. Hold repair placed about 6,000 buffers, most
of them on scan paths from one flop's QN to the next flop's SI.

===================  ===========  =========  ========  =========  ==========  ====  ============
Stage                Commit       WNS (ps)   TNS (ps)  Hold (ps)  Overflow    DRC   Area (um2)
===================  ===========  =========  ========  =========  ==========  ====  ============
clock tree           e772b70 +    +34.6      0         +15.0      n/a         n/a   n/a
global route         e772b70 +    +19.5      0         +15.0      0           n/a   11,371
final, extracted     e772b70 +    +16.0      0         n/a        0           0     n/a
clock tree           1747930 +    +20.1      0         +12.3      n/a         n/a   n/a
global route         1747930 +    +13.6      0         n/a        0           n/a   n/a
final, extracted     1747930 +    +9.4       0         n/a        0           0     11,237
===================  ===========  =========  ========  =========  ==========  ====  ============

Global routing left no edge over its track count (14 gcell edges
over the derated capacity, all with free tracks), and detailed routing ended
clean in its 5th iteration. The tile's clock tree reaches its registers at 192
to 234 ps (rising edge) at the slow corner, as its Liberty view gives it.

What failed or went unchecked
-----------------------------

The hold margin was not reached on every end in the second run (RSZ-0064),
with a worst hold of +12.3 ps after the tree. Hold after routing was read
only from the final report, at the corner that it times.
