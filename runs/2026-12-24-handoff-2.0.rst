Hand-off of release 2.0 and its views against flat timing
=========================================================

``make handoff`` and ``make handoff-compare`` ran at commit 322fc0b on the
build that ``make signoff`` made from a clean clone of 8dd0bce (run
``second-base``). The commits between them change tests, documents, the
equivalence jobs and the hand-off notes, none of the layout's inputs, and make
found every layout up to date and rebuilt none. The manifest names 322fc0b
with a clean tree (``runs/excerpts/2026-12-24-handoff-2.0-manifest.txt``).
``handoff-compare-fault`` and ``handoff-supply-fault`` failed as they must on
their spoiled inputs.

Views against flat timing
-------------------------

Largest difference, Liberty less flat, as a magnitude
(``runs/excerpts/2026-12-24-handoff-compare-2.0.txt``):

===========================================  ===========  ===========  ===========  ===========
figure                                       1.1 SS       2.0 SS       1.1 FF       2.0 FF
===========================================  ===========  ===========  ===========  ===========
input setup and hold, stream and APB         0.05 ps      0.00 ps      0.01 ps      0.00 ps
clock to output, stream and APB              1.15 ps      0.90 ps      0.42 ps      0.45 ps
``clk`` insertion, every register            0.01 ps      0.34 ps      0.44 ps      0.15 ps
``clk`` insertion, input registers           25.54 ps     44.91 ps     15.28 ps     25.42 ps
``clk`` insertion, output registers          23.16 ps     45.48 ps     22.39 ps     31.50 ps
``pclk`` insertion, output registers         22.19 ps     13.24 ps     8.80 ps      3.30 ps
===========================================  ===========  ===========  ===========  ===========

The port timing of the views agrees with flat timing as in release 1.1. The
insertion of the port registers differs more, because the view gives one range
for each clock pin over all of its registers, and the spare flops widened that
range. At SS it went from 484.8 to 572.0 ps in release 1.1 to 469.0 to 585.7 ps,
and ``make flat-clock`` names a spare flop beside the pilot checker as the
latest sink and a spare flop of a lower tile as the earliest. The port
registers themselves stay at 513.9 to 570.7 ps (inputs) and 514.5 to 567.8 ps
(outputs) in flat timing. The chip's spine is set from flat timing, as the
integration notes say, so the wider range changes no budget.

Not run
-------

The hand-off views were not read into a chip-level run, and no view was timed
at TT against flat timing.
