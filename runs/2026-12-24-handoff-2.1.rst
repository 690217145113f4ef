Hand-off of release 2.1
=======================

``make handoff`` and ``make handoff-compare`` ran at 057fe0b on the build of
``make signoff`` of the same commit (run ``release-2.1``), after it. With a
change given (``ECO_PATCH``, release 2.1's by default) the hand-off takes the
ECO'd top: its GDS, LEF and Liberty views come from ``make final-eco`` and
``make views-eco``, its netlist and SPEF from the ECO's final database. Make
found every layout up to date and rebuilt none, and the manifest records a
clean tree (excerpt ``handoff-2.1-manifest``). The two fault targets,
``handoff-compare-fault`` and ``handoff-supply-fault``, failed as they must.

The views agree with flat timing at the ports as they did for release 2.0
(excerpt ``handoff-compare-2.1``):

==========================================  ==================  ==================
largest difference, Liberty less flat       SS                  FF
==========================================  ==================  ==================
input setup, input hold                     0.01 ps, 0.00 ps    0.00 ps, 0.00 ps
clock to output                             0.90 ps             0.45 ps
``clk`` insertion, input registers          44.91 ps            25.46 ps
``clk`` insertion, output registers         45.45 ps            31.29 ps
==========================================  ==================  ==================

Release 2.0 gave 45.48 and 31.50 ps on the output registers and 25.42 ps on the
input registers at FF. The differences on the port registers come from the
view's single insertion range for each clock pin, as in release 2.0
(integration notes, section Liberty view against flat timing).
