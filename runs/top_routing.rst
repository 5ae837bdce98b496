..
   --------------------------------------------------------------------
   top_routing.rst
   Top-level global routing: strips, fences and routing reserve
   --------------------------------------------------------------------

======================
Top-level routing
======================

The top of run P14 (two strips of 18.90 um, no fences, 25% routing reserve)
was the first to reach global routing, as run G1. It failed::

    [INFO GRT-0018] Total wirelength: 2168230 um
    M2  83.52%   M4  89.55%   M6  95.34%   M7  77.90%
    [INFO GRT-9038] Overflow: 288577 tracks on 230671 gcell edges
    [ERROR GRT-0116] Global routing finished with congestion.

1 Diagnosis
===========

The placer had spread the hit merge, tracker, filter and insert controller
over both strips, so 6,247 nets ran between the strips, over the partitions,
on M7, the only layer the top has there. The cell area was split almost
evenly (4,651 um2 north, 4,263 um2 south), against the floorplan's key unit
alone in the north strip. The overflow lay in the south strip, which carries
every east-west bus of the partitions (commands, results, reports and
settings of four banks, the load unit's pick and update buses), and over the
partitions on M7.

2 Trials
========

Each trial was judged at global routing. The key unit's registers and their
input logic were fenced into the north strip for global placement from G2 on
(4,502 cells). A fence kept through the later stages barred the tree's and
the repair's buffers from the strip (G2: 105 mm of clock wire, 179 ps of slew
at the key unit's registers), so it is released after global placement from
G3 on.

=====  ===================  =============  =========  ============  =============
Run    Strips N / S (um)    Pins (um)      Reserve    Overflow      Wirelength
=====  ===================  =============  =========  ============  =============
G1     18.9 / 18.9          150            25%        288,577       2.17 m
G2     10.8 / 32.4          150            25%        188,972       1.79 m
G3     10.8 / 32.4          150            25%        69,414        1.46 m
G4     18.9 / 32.4          150            25%        90,921        1.62 m
G5     18.9 / 18.9 + 48.6   150            25%        343,323       1.69 m
       um end columns
G6     16.2 / 32.4          450            25%        48,729        1.59 m
G7     10.8 / 32.4          450            15%        26,226        1.32 m
G8     16.2 / 32.4          450            15%        5,499         1.53 m
G9     16.2 / 32.4          450            10%        1,578         1.50 m
G10    18.9 / 27.0          600            10%        32,767        1.53 m
G11    18.9 / 32.4          600            10%        555           1.49 m
G12    18.9 / 35.1          600            10%        168           1.40 m
G13    18.9 / 32.4          600            5%         177           1.46 m
=====  ===================  =============  =========  ============  =============

G5 tried columns of top-level logic at both ends, which would have given a 5
to 1 outline, but the logic stayed in the middle of the south strip. The 168
tracks left in G12 all lie in gcells of no capacity at the partitions' north
edges, where their abstracts cover the pins. G12 is the floorplan taken
(644.436 x 164.43 um), and its global route is accepted with that overflow.

3 Table control
===============

In G12 the insert controller's registers still spread from 147 to 530 um,
and its paths from the bank results missed after global routing's repair::

    The worst path runs from u_tctl.rm_valid_q[0] to
    u_tctl.u_insert.v_bind[8], with slack -107.605.

The table control's registers and their input logic (22,382 cells) are
therefore fenced between 150 and 490 um of the south strip for global
placement (G14). After global routing's repair, setup slack was +43.5 ps and
hold +13.7 ps; a fence from 100 to 540 um (G15) missed by 198.9 ps at the
far bank's command pins.

4 Detailed routing
==================

Detailed routing of G12 stalled at about 1,150 violations after ten
iterations, and that of G14 at 18,090 after four. Most were M7 shorts among
a few buffer-to-buffer nets of the top's scan chains, which crossed the
partitions at almost every flop because the chains were ordered by x alone,
and 400 M4 spacing faults at the pins of the event SRAM, which stood on its
side (R270) with its M4 pins across the layer's direction. The chains now
take the north and then the south strip between each pair of partitions,
the SRAM stands upright and mirrored (MY), and the top's detailed routing
stops after 24 iterations. The result is in the sign-off record of run S3.

5 Not done
==========

The outline is 3.92 to 1 against 5 to 1, and stays listed. The top's bank
command and result buses were not narrowed, and the partitions' abstracts
were not cut back at their pins, either of which could lower the overflow
further.
