Detailed route
==============

Run r1 is ``make route`` at eight threads on the database of run g4: filler cells (no decap), then
TritonRoute on Metal2 to Metal5. It was stopped unfinished when the session had to end, so there is no
routed database, DRC report, extracted timing or GDS from it.

Progress
--------

The router's own lines, one iteration each::

    [INFO DRT-0199]   Number of violations = 70982.      iteration 0, 36 min
    [INFO DRT-0199]   Number of violations = 34302.      iteration 1, 37 min
    [INFO DRT-0199]   Number of violations = 32787.      iteration 2, 36 min

Iteration 3 ran at about 30 minutes and stood at 25,649 violations at 30%. At that rate the router
would not have finished with time left for the ECO stage and a sign-off run.

What we found
-------------

Pin access reported 415 SRAM pins with no access on the routing grid::

    [WARNING DRT-0418] Term u_fifo0.u_mem/A_DIN[16] has no pins on routing grid

All of them belong to the mirrored 256-word macros (``u_sa_lo`` 157, ``u_fifo0`` to ``u_fifo2`` 86 each).
The pins are 0.26 um squares on Metal2 at the pin edge. A macro's origin sits on a row edge, which is on
the 0.42 um horizontal track grid, so an unmirrored macro's pin edge touches a track. Mirrored, the pin edge
is the top one, and 118.78 um is not a multiple of 0.42 um (remainder 0.34 um), so no track touches the
pins. The 64-word context macro (64.36 um, remainder 0.10 um) keeps its pins on a track and is not listed.

The violation count fell by half in the first pass and hardly at all in the second, which points at a
crowded layer rather than at single pins. Metal2, the first layer above the cell pins, had 50% of its
tracks as global routing capacity (adjustment 0.35) and used 57% of that, while Metal4 was at 24%. The
router's report of violation types was not written, since the run did not end, so the split between pin
access at the SRAMs and Metal2 crowding is not measured.

Changes for the next run
------------------------

``flow/macros.tcl`` now moves each mirrored macro up until its pin edge is on a horizontal track (0.08 um
for the 256-word macros, 0.32 um for the context macro). Channel widths change by less than 0.4 um.

Run v2 starts from the floorplan with that change. A first v2 global route also gave Metal2 and Metal3
more room (adjustments 0.50 and 0.40, for the router's crowding on Metal2); it still had overflow after 18
extra iterations, against 14 for run g3's 0.35 and 0.30, and was stopped. The flow keeps 0.35 and 0.30, so
the macro move is the only change from r1 to v2.
