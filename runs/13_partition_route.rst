Partition routing
=================

The partition was globally routed from the balanced clock tree database with the platform's
layer adjustment of 0.25 on M2 to M6 and clock nets on M5 and M6. Global routing ended with no
overflow, but it left nearly all wire on the lower layers:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              370111        181102           48.93%             0 /  0 /  0
   M3              501269        256658           51.20%             0 /  0 /  0
   M4              390847         72689           18.60%             0 /  0 /  0
   M5              370682        107345           28.96%             0 /  0 /  0
   M6              226995          1516            0.67%             0 /  0 /  0
   Total          1859904        619310           33.30%             0 /  0 /  0

Repair after global routing, bounded to 300 setup iterations, left setup at -96.5 ps (TNS
-13,556 ps) on the basis products and added 752 hold buffers, for hold at +9.5 ps. Its setup
repair took 434 s and its hold repair 291 s of the stage's 26 minutes; pin access took 330 s.

Detailed routing on eight threads was slow on M2 and M3. Its first pass took 30 minutes and
left 31,716 violations, most of them end-of-line keep-outs, spacing and shorts on M2 and M3:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   EOL                  0      0   1372      0    296      0    157      0    584      0      0
   Metal Spacing      116      0    551      0   2269      0    587      0    755      0      0
   Short                0      1   1799     51    594      9    229    214    549      2      3
   eolKeepOut           0      0   7647      0    961      0   1999      0   3058      0      6

The second pass took 48 minutes and left 11,782. M6 carries 1,048 um of the 361,208 um of
wire after the first pass.

The next routing run should move wire off M2 and M3 with larger global-route adjustments on
those layers and smaller ones on M4 to M6, judged at global route by the usage table above and
by the detailed router's first-pass count.
