Scan enable in the top's flow constraints
=========================================

The top's flow constraints first left ``scan_en`` free, with the stream budget of 400 ps
as its input delay, so that shift paths would get hold repair after the clock tree. Sign-off
held it low in a separate mode file. After placement, ``repair_timing`` found that every
scan flop's enable failed:

.. code-block:: text

   [INFO RSZ-0094] Found 2583 endpoints with setup violations.
       final |  6 | 120 | 42 | 80 | 0 | +0.0% | -116.028 | -12134.7 | -109925.0 | 1658 | cancel_i\[1\]$_DFF_P_/SE
   [WARNING RSZ-0062] Unable to repair all setup violations.

At the top, ``scan_en`` reaches about 3,300 scan flops and clock gates spread over the whole
die. Timed as data at 941 ps it needs a buffer tree that crosses 400 um in about 500 ps,
a requirement that the design never has, since ``scan_en`` changes only between shift
and capture. The flow constraints now hold ``scan_en`` low, as sign-off does, and the
separate mode file is gone. The same placement then had four failing endpoints, all in the
shared divider, and ``repair_timing`` closed them by resizing eight cells:

.. code-block:: text

   [INFO RSZ-0094] Found 4 endpoints with setup violations.
       final |  0 |   8 |  0 |  0 | 0 | +0.0% |   14.478 | -12350.0 |       0.0 |    0 | u_scalar_divider.half_den\[92\]$_DFF_P_/D

=================================== =============== ===============
figure at SS, func                  scan_en free    scan_en held
=================================== =============== ===============
failing endpoints before repair     2,583           4
WNS after repair (ps)               -116.0          +14.5
cells changed by the repair         248             8
=================================== =============== ===============

Note that the shift paths (scan output to the next scan input) are now repaired only
against the shift constraints. The flow reads one constraint file, so hold repair of those
paths after the clock tree must read ``shift.sdc`` as well. That step is not written yet.
