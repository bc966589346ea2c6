r15 Top clock branches kept on their side of the slice row
==========================================================

This run judged a change to the top's clock tree stage at global routing. It was made from r14's place.odb in a scratch folder, with the clock tree stage of this record and the committed global routing stage, at 3 threads. The top has not yet been routed from it, so r14's routed top still has the tree of the stage before this change.

Cause
-----

On r14's global routes the top's register clock arrived between 506 and 953 ps at SS, against 482 to 670 ps estimated after the tree, and hold at FF missed by 128.1 ps at the register block's read data. The capture clock of those registers ran through a branch of five buffers that the tree stage had laid from a tap in the north strip (y = 253.8 um) to a leaf buffer in the south band (y = 38.7 um). Legalization put its stages into both bands, so one stage drove the whole 200 um across the slice row, on global routes::

     1   52.8   20.0   21.9  440.8 ^ clkbranch1_wire9622_A_2/Y (BUFx12f_ASAP7_75t_L)
     1    4.1   35.9  294.8  735.6 ^ clkbranch1_wire9622_A_3/Y (BUFx12f_ASAP7_75t_L)

The branches had been planned from the places where the tree builder had left its buffers, before legalization. Some of those lay on the slices (a leaf buffer at (251.1, 154.4) um, inside u_slice1) and were carried up to 100 um into a band afterwards, so the planned distances and sides were wrong.

Fix
---

The clock tree stage now legalizes the tree right after building it and repairs the long clock nets again from the legal places. A branch takes its tap on its sink's side of the slice row (north, south, or beside it in the west column and the channels, which may take either), and a stage that would fall on a slice is moved to that slice's nearest edge.

.. list-table:: Top, func mode, r14's placement
   :header-rows: 1

   * - Figure
     - r14 tree
     - This run
   * - after the tree, setup WNS SS
     - -0.3 ps
     - +1.9 ps
   * - after the tree, hold WNS FF
     - +1.1 ps
     - +4.5 ps
   * - hold buffers after the tree
     - 4,525
     - 5,695
   * - register clock arrival after the tree, SS (min, mean, max)
     - 482.5, 576.0, 669.7 ps
     - 521.8, 564.9, 651.4 ps
   * - global route before repair, setup WNS SS (TNS)
     - -245.5 ps (-109,373.9 ps)
     - -164.5 ps (-41,607.5 ps)
   * - global route before repair, hold WNS FF (TNS)
     - -212.7 ps (-7,260.6 ps)
     - -41.9 ps (-3,215.2 ps)
   * - global route, setup WNS SS (TNS)
     - -97.2 ps (-3,344.5 ps)
     - +5.0 ps (0)
   * - global route, hold WNS FF (TNS)
     - -128.1 ps (-728.9 ps)
     - -26.1 ps (-128.3 ps)
   * - register clock arrival at global route, SS (min, mean, max)
     - 506.1, 608.2, 953.4 ps
     - 551.9, 596.3, 675.5 ps
   * - global route overflow
     - 0
     - 0

The worst setup endpoint at global routing is still the control queue copy's clock gate enable, now at +5.0 ps. The worst hold endpoints are shift paths into the payload chain (-26.1 ps), which the ECO stage repairs on extracted parasitics.

Not done
--------

Detailed routing, the ECO stage and sign-off have not run on this tree. The run was made at 3 threads, while make runs these stages at 4; the figures of a make run at 4 threads have not been compared with them.
