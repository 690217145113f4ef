RTL freeze and the outline that the utilization targets give
============================================================

The RTL is frozen at commit 75cae7a. Later RTL changes need a reason from a
report, a review or a failing test. The last changes before the freeze were
the input word gates and the tiles' own settings copies (clock tree and
global route reports) and the slicer assertions' start (sign-off's gate-level
runs).

Outline from the frozen netlists
--------------------------------

The specification asks for tiles at 70% starting utilization and the top's
own cells at 62% of the area left to them, in a rectangle of about 1.5 to 1.
We add the areas as the floorplan counts them, with a halo of 1 um around
each SRAM:

===================================  ===========  ========================================
part                                 area um2     source
===================================  ===========  ========================================
16 tiles, 37.152 x 82.890 um each    49,272.5     tile outline at 70%, ``tile-three-lanes``
32 buffer SRAMs with halos           11,801.9     10.36 x 35.60 um each
pilot store with halo                441.8        18.72 x 23.60 um
top cells at 62%                     6,435.0      3,989.7 um2 after synthesis
total                                67,951.2
===================================  ===========  ========================================

At 1.5 to 1 this is 319.3 x 212.8 um. The built outline is 324.432 x
250.560 um, 81,290 um2, which is 19.6% more. Its width is set by eight tile
columns and by the 32 SRAMs side by side in one row, both about 324 um. Its
height holds two tile rows, the middle band and the SRAM row with the north
band above it, and the top's cells fill 21.7% of their free area at the
floorplan against 62% (``utilization_top`` in ``signoff/pending``, and the
specification, section Floorplan).

The die area of 67,951 um2 joins the project's own sign-off configuration as
a goal (``[[goal]]`` in ``signoff/cpr.toml``). The built outline misses it,
and the miss is listed in ``signoff/pending``.
