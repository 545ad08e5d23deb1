.. ----------------------------------------------------------------------------
.. limits_01.rst : the outline goal in the locked limits
.. ----------------------------------------------------------------------------

============================================
Limits: the outline joins the sign-off goals
============================================

1 Change
========

At RTL freeze the outline joined the locked limits as a goal on the figure
``die_area_um2`` of at most 5,610,000 um2. It is the 4:3 core at 46%
utilization of the frozen RTL's routed cells (0.725 mm2, run 16) and macros
(1.804 mm2), with the core's margin to the die. The locked file was copied
into ``signoff/gcv.limits.toml`` unchanged, and ``signoff lock`` reads
``LOCK PASS``.

2 Figures
=========

The table below gives the outline of run 18 against the goal and the
project's own layout check.

============================ ==================== ==============================
Figure                       Run 18               Limit
============================ ==================== ==============================
die                          2728.26 x 2053.60 um
die area                     5,602,700 um2        at most 5,610,000 um2 (goal)
core                         2708 x 2032 um       4:3 within 2% (layout check)
routed utilization           45.9%                at most 46.0% (layout check)
============================ ==================== ==============================

The die area leaves 7,300 um2 to the goal, so the core cannot grow by more
than about one row and one column of sites. The goal is judged by the
sign-off command's goals check in the whole run (``whole_02.rst``).

3 Not checked
=============

Nothing was run for this record beyond ``signoff lock`` and the outline
script; the goal itself is judged in the whole run.
