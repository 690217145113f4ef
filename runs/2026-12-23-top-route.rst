Top: from global to detailed routing
====================================

The global-route trial of ``top-lanes3-global-route`` (channels blocked, row
channel 5.67 um) had left two problems: the ``in_valid`` paths into the input
gates missed by 82 ps, and the latest register clock had reached 671 ps. We
fixed the first in the RTL, landed the trial's hooks, and took the top through
detailed routing. Each run was ``make route-top`` on 8 threads, and all stages
from placement to detailed routing take under ten minutes.

Input gates
-----------

The column's input gate was enabled by ``in_valid`` and clocked one tree level
ahead of its 192 registers, so the input budget of 300 ps, counted from the
registers' mean arrival, ended on a gate clocked earlier still::

    in_valid (input)        u_gate_input ENA       -82.0   (top-lanes3-global-route)

The word registers now load on every cycle while the port is open (commit
019150b); the tiles' input registers still load on valid words only. Each row
also got its own gate, because one gate for both rows spread its registers over
two strips and built a 217 ps tree below it. The clock tree stage then closed
at WNS -3.4 ps, where the trial had -82.0 ps.

Detailed routing
----------------

The first detailed route ended with 3,955 violations after 21 rounds, and the
flow stopped on 14 unrouted nets:

::

    Violations left: 1964 Metal Spacing on M4, 617 Lef58SpacingEndOfLine on M4,
    572 Lef58EolKeepOut on M4, 459 Short on M4, 236 Corner Spacing on M4, ...
    27 at ( 29.11 205.93 ) - ( 29.21 207.14 ): pins or wires hemmed in by
    obstructions or supply wires

3,935 of them stood at the pin edges of the 32 register files, between 0.048
and 0.1 um inside the macro. The kit's abstract of ``fakeregfile_128x64``
obstructs M4 only from 0.1 um inside its pin edge, and the macro's own M4
supply stripes end 0.048 um inside it. The router put the metal that the
pins' minimum area needs into that open strip and shorted it to the stripes.
The single-port SRAM's abstract obstructs all of M4, and its pins had no
violation.

We tried three fixes, one at a time:

======================================================  ==========  ==========
change                                                  violations  unrouted
======================================================  ==========  ==========
none                                                    3,955       14 nets
M4 obstruction from 0.048 to 0.1 um inside each edge    12,021      yes
top grid's M5 straps kept out of the SRAM pin gaps      4,843       yes
run-time copy of the abstract, M4 obstructed to the     2           none
pin edge (kept)
======================================================  ==========  ==========

The obstruction drew the same metal, now shorted to the obstruction. Freeing
the gaps of M5 straps changed the placement and left the M4 markers as they
were. The copy of the abstract (``flow/cpr/regfile_lef.py``) changes only the
M4 obstruction, and is named under ``[[macro]]`` in ``signoff/cpr.toml`` so
that sign-off reads the same one.

The two violations left were a via between the top's M6 and M7 straps in the
west channel, 16 nm from the corner of tile ``column[0].row[1]``, and the M6
strap's end beside it. The final stage now removes such a via and cuts such a
strap end back by 0.1 um (``flow/cpr/final_report.tcl``).

Sign-off's placement check then stopped in OpenROAD's ``check_placement`` with
a range error (``vector::_M_range_check``). It passed with the two fence
regions taken out of a copy of the database, so the final stage drops the
fences, which serve placement only.

Results
-------

On the routed top, ``signoff --only routing,macros,grid,placement`` passed:
no router violation, no open and no short, and every supply pin on the grid.
Global routing ends with about 400 tracks over the adjusted capacity, all of
them on gcell edges with free tracks.

Not checked here
----------------

Timing and the clock tree after routing are in ``top-clock-closure``.
