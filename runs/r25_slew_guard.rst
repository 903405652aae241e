=================================================================
R25 Slew guard of 55 ps: all three blocks signed off
=================================================================

Run R25 repeats the routed repair, the kit-revision ECO, the metal-only ECO
of LC-1 and the three sign-off runs of run R24 with commit b6d4d07, which
raises the routed repair's clock slew guard from 50 to 55 ps and stops the
repair when a clock net stays over the guard after a split. It ran in a
clone of its own under the build cache, on a copy of R24's build folder up
to the final stage, so placement, the clock tree and routing are R24's.
The stages ran by hand (``make repair``, ``make eco``, ``make meco``) and
each block's ``signoff run`` with ``--record``. In that folder the sign-off
command found no locked copy to compare, so ``lock`` was not applicable
there; the lock itself passes in the project checkout. It is not a release
run.

No leaf was over 55 ps at TT, so the repair split none, and
``clknet_leaf_22_clk_regs`` kept its 50.3 ps. The kit-revision ECO again
swapped and repaired nothing, and the metal-only ECO took the same 24
spares and routed its changed nets with no violation.

.. code-block:: text

   SIGNOFF PASS leine_rce: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS leine_rce_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS leine_rce_meco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The figures below are the sign-off reports' (routed timing for the mean
insertion and FF skew of the frozen block).

===================================  ================  ================  ================
Figure                               Frozen            ECO               LC-1
===================================  ================  ================  ================
Setup at SS, func                    +23.0 ps          +7.9 ps           +7.9 ps
Hold at FF                           +2.7 ps           +3.4 ps           +3.6 ps
Clock pin slew at TT (60 ps)         50.3 ps           52.5 ps           52.5 ps
clk skew at SS (100 ps)              65.1 ps           65.7 ps           65.7 ps
clk skew at FF (60 ps), routed       43.9 ps           not run           not run
Mean clk insertion at SS (450 ps)    402.1 ps          not run           not run
Placed instances                     56,711            56,711            56,711
Block power at SS                    106.1 mW          106.3 mW          106.3 mW
Cells added, removed, moved          --                0, 0, 0           0, 0, 0
Nets with changed wires (sign-off)   --                0                 452
===================================  ================  ================  ================

The sign-off command counts 452 nets whose wires differ on the LC-1 block,
against the 48 whose pins the ECO changed: the router also moved wires of
neighbouring nets inside its window. The frozen table (base layers, clock
tree, ports, pins, pin order, outline) passed with no exception.

Not run in R25: the own scripts, routed timing and hand-off views of the
ECO and LC-1 blocks, the change list, the release runs, and a ``make
signoff`` from an empty build folder, which release 1.2 still needs.
