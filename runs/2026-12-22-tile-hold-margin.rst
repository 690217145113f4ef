Tile: hold margin of the tree stage
===================================

The first routed tile missed hold by 4.3 ps at the fast corner, on inputs from
the north strip into register 5::

    in_cos[2] (in)                   62.0
    input8/Y (BUFx2_ASAP7_75t_R)     73.4
    _17169_/Y (AO32x1_ASAP7_75t_R)   85.4
    cosine_q[2]/CLK                  84.1 with 8 ps uncertainty
    library hold time                 5.5
    slack                            -4.3

The input counts from the mean clock arrival (61.4 ps at the fast corner), and
this flop is clocked 15 ps later, so the path needs a little more than the
margin of 10 ps that repair used with estimated wires. We raised
``HOLD_SLACK_MARGIN`` to 20 ps and ran the flow again from the floorplan. Flat
timing at the top has also been seen to read hold 4 to 6 ps worse than the
block alone, which this margin covers.

=============================  ===========  ===========
figure                         margin 10    margin 20
=============================  ===========  ===========
hold after routing (ps)        -4.3         +6.9
setup after routing (ps)       +34.0        +38.2
hold buffers at the tree       n/a          671
cells after routing            n/a          10,455
cell area after routing (um2)  n/a          1,489.8
utilization after routing      n/a          76.9%
routing overflow (tracks)      7            1
DRC markers                    0            0
=============================  ===========  ===========

Most hold buffers sit on the scan chains, where each flop's QN drives the
next flop's SI a few microns away. The cell counts of the first route were not
kept, because the stage report then counted fill cells too.

Sign-off timing was not run on either layout.
