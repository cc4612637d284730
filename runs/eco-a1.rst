eco-a1: the metal-only fix of revision A1 on the base's routed slice
====================================================================

Revision A1 clears the work bit of a written group's old owner through the early-clear port in phase 1 (see Tenant-work vector in the specification). In the base's netlist that port is a tree of buffers from one AND gate (``_41882_``, the early clear) and eight force multiplexers, one for each tenant bit, whose early-tenant input takes the pull's tenant. The fix needs an OR of the group configuration write (``_42282_``, which is exactly ``group_config_write != 0``) into the early clear, and a multiplexer in front of each early-tenant input that takes the owner multiplexer's output (``_51487_`` and its neighbours, the bit 1 input of ``_58887_`` inverted) while the write is valid. The file ``eco/a1-spares.txt`` lists these functions by the base's pin names, and ``flow/scripts/eco_spares.tcl`` builds each on the free spare cells nearest to the pins of its timing path.

Timing budget
-------------

Before any layout, the base's routed slice (run ``release-1.1``, read with sign-off's extraction at the slow corner) gave these arrivals and required times:

.. list-table::
   :header-rows: 1

   * - Point
     - Arrival
     - Required
     - Budget for the spares and their wires
   * - old owner at the owner multiplexer, worst source (the first lane's group index)
     - 1,009.5 to 1,043.0 ps
     - 997.4 to 1,011.1 ps at the force multiplexers' early-tenant pins
     - -5.8 to -38.3 ps
   * - old owner, from ``cfg_group`` alone
     - 849.8 to 883.3 ps
     - as above
     - 120 to 160 ps
   * - old owner, from the phase register (the index select)
     - 916.3 ps (bit 0)
     - as above
     - about 95 ps
   * - early clear at ``_41882_``
     - 899.5 ps
     - 90.7 ps of slack
     - 90 ps
   * - group configuration write at ``_42282_``
     - 624.7 ps
     - 157.0 ps of slack, to the group clock gates
     - the select's extra load

A spare multiplexer takes 40 to 65 ps at x1, so the plain fix could not meet timing (attempt ``eco-a1-0``, stopped at the budget). The worst source of the old owner is the owner index of phase 0 (the first lane's group) and of phase 2 (the second lane's group). The fix uses the owner only while a group configuration write is valid, which is phase 1 alone, where the index is ``cfg_group``. Paths from those two indexes through the force multiplexers' early-tenant inputs are therefore false, and ``constraints/qsch_slice_a1.sdc`` says so for A1 and revision B. The phase itself is proved by the make target ``a1-phase-proof``. The phase register's path through the index select stays timed and sets the budget.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Worst setup, slice
     - TNS
   * - ``eco-a1-1``
     - exception in place; each spare chosen nearest to the pins of its timing path; the selects straight from the write and its inverse
     - -24.8 ps (bit 7, island 43)
     - -673.0 ps
   * - ``eco-a1-2``
     - selects buffered by two spare BUFx2 beside the write's gates; the multiplexers placed in order of least slack
     - -2.1 ps (bits 3, 5 and 7)
     - -7.7 ps
   * - ``eco-a1-3``
     - a two-cell form (gate and inverter) counted as 15 um longer
     - -3.7 ps (bits 5 and 7)
     - -12.7 ps
   * - ``eco-a1-4``, ``eco-a1-5``
     - two-cell forms only a tie-breaker, order 7, 5, 6, 3, 0, 2, 4, 1 and then 5, 7, 6, 3, 0, 2, 4, 1 (same spares)
     - +0.9 ps, +1.1 ps
     - 0

In ``eco-a1-1`` the write drove nine x1 inputs on five islands, and its own paths to the group clock gates fell from +157.0 to +37.7 ps. The buffers of ``eco-a1-2`` gave them back (+131.5 ps). The remaining misses came from the farthest islands, whose wire loads the owner multiplexer's OAI22x1 outputs (slew up to 160 ps). A gate and its inverter are as fast as the one-cell AO22, whose output stage is the same inverter, so island 18, which stands between the owner multiplexers and the force multiplexers, takes three multiplexers in ``eco-a1-4``. Every run routed with no violation.

The fix of ``eco-a1-5``
------------------------

.. list-table::
   :header-rows: 1

   * - Function
     - Spare cells
     - Island
     - Mean distance to the path's pins
   * - write buffer
     - BUFx2
     - 41
     - 0.9 um
   * - inverted write buffer
     - BUFx2
     - 42
     - 4.1 um
   * - early tenant bit 5
     - AOI22x1, INVx1
     - 18
     - 9.8 um
   * - bit 7
     - OAI22x1, INVx1
     - 18
     - 8.4 um
   * - bit 6
     - AO22x1
     - 18
     - 10.8 um
   * - bit 3
     - AOI22x1, INVx1
     - 19
     - 17.7 um
   * - bit 0
     - AO22x1
     - 44
     - 17.5 um
   * - bit 2
     - OAI22x1, INVx1
     - 19
     - 18.4 um
   * - bit 4
     - AOI22x1, INVx1
     - 44
     - 18.5 um
   * - bit 1
     - AOI22x1, INVx1
     - 48
     - 17.4 um
   * - early clear
     - AOI22x1, INVx1
     - 43
     - 10.9 um

18 spare cells of 612 are taken, on seven islands, and no spare flop. The stage's record::

   spare cells used 18
   cells added 0
   cells removed 0
   cells moved 0
   cells resized 0
   nets rerouted 44

The 44 nets are the eleven outputs and seven inner nets of the fix, the six tie nets of the islands used, the write and its inverse, the eight owner outputs, the eight early-tenant inputs that now feed the multiplexers, and the early clear. Detailed routing reported no violation. Sign-off's ``frozen`` check counts 271 nets whose wires differ from the base's, because the router also moved wires of neighbouring nets while it fitted the new ones in (run ``signoff-1.2``).

Setup (slow corner) and hold (fast corner) through the fix's pins, from ``make a1-paths``, in ps:

::

   pin              setup before  setup after  hold before   hold after
   _42282_/Y               157.0        131.5         92.9         96.2
   _51696_/Y               170.1          1.1         87.1         87.9
   remap3748/A2            566.2          1.1        122.3        139.7
   _51742_/Y               130.0          4.7         89.5         92.9
   _51795_/Y               181.0          8.3         97.6        100.2
   _41882_/Y                90.7         19.1        127.1        149.2
   worst                    43.2          1.1         10.2         10.2

The "before" column of the owner outputs includes the paths from the lane indexes, which the exception removes. The slice's worst setup is now the fix's bit 5 at +1.1 ps, against +43.2 ps for the base. Sign-off's slack check passed on this layout, 36 of 36 items, and its ``frozen`` check held ports, pins, pin order, outline, clock tree, placement and base layers (7 of 7). Its ``equiv`` check first failed on 544 registers: the base RTL leaves the owner of a group index above the last group open, the base's netlist reads the owner 16 groups below, and A1's synthesis read another. The RTL patch now names the base's value for that unreachable case, and ``equiv`` passed.

Not checked here: the margin of +1.1 ps rests on the extraction of this routing, which a later change of the start would move. The scan chains were not changed and are checked by the scan shift on A1's netlist.

The first whole run of release 1.2's levels (run ``signoff-1.2``) passed both slices and failed both tops on one item of the slack check::

   FAIL  slack        41 of 42 items passed, 273 s
           fail min_period/func/SS: -0.10136 ns (at least 0), u_slice0/clk_core; 4 of 4 endpoints miss, by 0.4054 ns in all

The slice's slow view gave a minimum period of 1,212.2 ps, against 1,071.3 ps for A0's. The view writer leaves out exceptions written with ``-through``, and so timed the false paths of the fix (-101.2 ps). The flow now times each view's slice again with its own constraints and the fix's exception (``flow/scripts/view_period.tcl``), and where the written minimum period lies above the clock's, ``scripts/view_period.py`` writes the timed one in: 1,109.9 ps for A1 (the slice's worst path between registers, +1.1 ps) and 1,109.7 ps for revision B. Periods at or below the clock's, as at the typical and fast corners, are kept. The tops' slack check then passed, 42 of 42 items.
