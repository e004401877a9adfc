===========================================================
R14: small leaves joined, clock cells padded; route stopped
===========================================================

Two changes were tried against the four early sinks and the narrow wire near
pins of R13, with the hub row back on the roots' trunks:

* a leaf of fewer than four sinks joined the nearest leaf of the same gate;
* every clock cell kept two free sites on each side at each legalisation,
  to give the router room at its pins.

Global routing stopped on the overflow limit of 200 gcell edges, with 405
edges over. Without the padding, but with lower level loads and slew limits,
it stopped at 407; with the join bound to the leaf level's count, span and
load, at 583. The hot spots were those of R10 (the area band and the corner
of the cam memory) at five times the overflow, and new ones in the middle of
the core. The join made leaves of up to twice the load, so the balance could
not hold the late ones: the latest sink on placement wires reached 3.71 ns
in the second of these runs. Neither change was kept; the four early sinks
get a delay cell of their own instead (R15).

=========================== ============ ============ ============
Figure                      R13          R14 padded   R14 joined
=========================== ============ ============ ============
Global-route overflow       92 edges     405 edges    407, 583
Stage reached               signoff-     global       global
                            ready        route        route
=========================== ============ ============ ============
