Runs
====

``runs.csv`` is the table of layout runs, one line for each stage that a run
reached:

============  ==============================================================
column        content
============  ==============================================================
date          day of the run
level         ``cpr_tile`` or ``cpr``
run           short name of the run
stage         last stage reached (``place``, ``cts`` or ``route``)
wns_ps        worst setup slack at SS, by the flow's own timing
tns_ps        total negative setup slack
hold_ps       worst hold slack
overflow      global routing overflow in tracks, routed stages only
drc           router DRC markers, routed stages only
area_um2      standard cell area, with macros, taps and fill left out
============  ==============================================================

Each ``.rst`` file records one run that decided something, failed ones
included: what was run, the failing paths or report lines, the cause, the fix
that followed and the figures before and after. A file is named by date,
level and run, and the documents cite a run by level and name (for example
``tile-three-lanes`` or ``top-lanes3-place``). A record may cover several
lines of the table when it tried several changes in turn.

Sign-off figures are given in the records where sign-off was run. The table
holds the flow's figures, except that the top's routed rows from 2026-12-23 on
give flat timing of the routed levels (``scripts/flat``), setup at SS and hold
at FF. The rows ``second-base-no-spares`` and ``second-base-trial-*`` give the
flow's own figures after the top's repair stage, since flat timing was not run
on those layouts.
