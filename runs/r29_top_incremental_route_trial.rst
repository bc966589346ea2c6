r29 Trial of an incremental detailed route on r28's ECO database
================================================================

Each ECO round routes the whole top again: its first iteration rips up every net (5,253 to 11,625 violations after it on r26 and r27) and the round's route takes 60 to 75 minutes at 12 threads, which is why a clean `make signoff` does not fit in one session. This trial, outside the flow and in a scratch folder, asked whether the router's single-step mode can keep the existing routing and route only what changed. The edit was the eight crossing drivers of r28 taken to BUFx16f_SL (placement of those eight alone, their nets' wires destroyed, incremental global route, no guides of our own). The router then ran with -single_step_dr, one step with rip-up mode 3 (incremental) and steps with rip-up mode 0 (markers only), at 12 threads::

    detailed_route -single_step_dr                      161 s (pin access)
    drt::step_dr 7 0 3 8 0 8 0.95 3 1                    22 min    282 violations
    drt::step_dr 7 -2 3 8 32 8 0.95 0 1                  33 min     45 violations (all V6 cut spacing)
    drt::step_dr 7 -2 3 8 32 8 0.95 0 1                   8 min      0 violations, no net without wires

The incremental step kept the existing routing (282 violations, against several thousand after a normal first iteration), but it still visits every part of the die and takes as long as a normal first iteration, and the first marker step took longer than a normal second one. The whole route took 65 minutes, as long as a round's normal route, so this mode does not shorten the ECO stage as tried; the trial's database was not timed or signed off and is not used.

The incremental step's 282 violations hold 114 M1 and M2 spacing markers, the layers and count of the 114 clock-net markers against the rails that r28's electrical round could not clear in its second route of one session, in places that this edit did not touch. r27's timing round had reported 0 markers on this routing, and only threshold flavours have been swapped on it since. So the router sees markers on a database that it wrote clean, most likely the double-spacing rule of the tree's root nets, which is the tree's own rule and not the kit's, so sign-off's drc does not count them. The ECO stage compares its markers after routing with the previous round's count (0), so a round that reloads such a database can fail on markers that it did not make. A count taken by the router on the unchanged database at the start of the round would be the fair baseline.
