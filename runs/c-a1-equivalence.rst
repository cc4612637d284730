c-a1-equivalence: revision C against A1's RTL, unit by unit
===========================================================

Revision C has A1's function and adds clock gates (``clock_gate`` wrapper,
``ICGx1_ASAP7_75t_R``, test enable ``scan_en``) on register groups of the slice
and the top. The proof that C's netlists still do what A1's RTL does reads each
library clock gate as the enable of the registers behind it. On the whole slice,
with A1's RTL as golden and C's flat slice netlist as candidate, the level job
of ``make c-a1-equivalence`` had found no answer when it was ended after
1,320 s. The same job on the top had passed in about a minute before C gated
the top.

The comparison is now made unit by unit by ``make c-a1-equivalence-units``.

Jobs
----

Synthesis of C's slice and top is run with the units kept as modules (the
units variant of the cell counts), with each level's own timing. Each unit
module of that netlist is the candidate, and the golden is A1's RTL of the same
module, elaborated with that module as top. The units of the slice that take
``NUM_GROUPS`` are elaborated with the slice's 48, because ``slice_work``
defaults to 64. Every job holds its reset for the first four cycles, holds
``scan_en`` low and lets registers pair freely. The stages of the level's own
synthesis serve as hints. Each job has a budget of 900 s on two threads, and
three jobs run at a time.

Most of C's units have a ``scan_en`` port that A1's unit lacks, and the checker
refuses a port that only one side has. In those units the candidate's copy ties
``scan_en`` low inside the module, which is the same condition as the held
input of the other jobs.

Each level's own logic (glue) is a further job, in which every unit is a box on
both sides. Where A1's box has no ``scan_en`` pin, the pin is taken off C's
instance. The unit's own job covers this, because it proves C's unit with
``scan_en`` low equal to A1's unit. The top's glue job also boxes the slices and
the two ``reset_sync`` instances. Because the top has two clocks, its glue and
whole jobs do not look for glitches on clocks and resets or check crossings, as
in the top's own proof, and leave these to the sign-off crossing check.

A level also gets a whole job from the same netlist, with no unit boxed (at the
top the slices stay boxes). A level counts as proved when all of its unit and
glue jobs pass, or when its whole job does. Only exit status 0 counts as
proved. Every other outcome is listed as not proved with the checker's verdict,
and a level without proof fails the target. The results are in
``build/c/equivalence_a1_units/summary.txt``.

Results
-------

Run ``c-a1-units-1`` ran every job, the whole slice included. Run
``c-a1-units-2`` ran the target as it now stands, without the whole slice. Both
ran on the same netlists while other work loaded the machine, which reached a
load average of about 19 on 15 cores during the second run. Its times are
about twice the first run's.

.. list-table::
   :header-rows: 1

   * - Level
     - Job
     - Result
     - c-a1-units-1 (s)
     - c-a1-units-2 (s)
   * - ``qsch_slice``
     - ``slice_update_port``
     - proved
     - 14
     - 41
   * - ``qsch_slice``
     - ``slice_group_picker``
     - proved
     - 31
     - 87
   * - ``qsch_slice``
     - ``slice_queue_picker``
     - proved
     - 3
     - 9
   * - ``qsch_slice``
     - ``slice_meter`` (with ``slice_admit``)
     - proved
     - 3
     - 9
   * - ``qsch_slice``
     - ``slice_work``
     - proved
     - 3
     - 8
   * - ``qsch_slice``
     - ``slice_timer_wheel``
     - proved
     - 5
     - 13
   * - ``qsch_slice``
     - ``slice_scrub``
     - proved
     - 4
     - 8
   * - ``qsch_slice``
     - ``slice_port_schedule`` (no register)
     - proved
     - 4
     - 7
   * - ``qsch_slice``
     - glue
     - proved
     - 4
     - 8
   * - ``qsch_slice``
     - whole
     - not proved, no answer within the budget
     - 805
     - not run
   * - ``qsch_top``
     - ``qsch_ingress`` (with four ``qsch_update_port``)
     - proved
     - 5
     - 11
   * - ``qsch_top``
     - ``qsch_picker``
     - proved
     - 6
     - 12
   * - ``qsch_top``
     - ``qsch_issue``
     - proved
     - 5
     - 7
   * - ``qsch_top``
     - ``qsch_meter``
     - proved
     - 10
     - 15
   * - ``qsch_top``
     - ``qsch_dispatch``
     - proved
     - 4
     - 7
   * - ``qsch_top``
     - ``reset_sync``
     - proved
     - 3
     - 5
   * - ``qsch_top``
     - glue
     - proved
     - 4
     - 5
   * - ``qsch_top``
     - whole, slices as boxes
     - proved
     - 67
     - 150

Both levels are proved unit by unit, and the top is also proved as a whole. The
whole target took 13 min 27 s in ``c-a1-units-1`` and 2 min 33 s in
``c-a1-units-2``.

What is not proved
------------------

The whole slice found no answer in 900 s even from the units netlist. The
checker found no relation between the registers (2,031 of A1's stayed unknown)
and left the write data of ``u_state1`` undecided. The same units proved in
seconds each, so the whole slice job is run only on request
(``C_A1_WHOLE_LEVELS="qsch_slice qsch_top"``).

``qsch_update_port`` has no job of its own. The units synthesis flattens it into
``qsch_ingress``, its only user, and the ``qsch_ingress`` job caught a fault in
its gate (below).

The candidates are the units netlists, not the layout's block netlists, so this
proves C's RTL through synthesis against A1's RTL. Sign-off proves each layout
netlist equal to C's own RTL.

The unit and glue jobs together stand for the level only if each unit's reset
is held low during its first four cycles. In the slice every unit takes the
port ``rst_n`` directly. At the top the units and the slices take
``core_reset_n``, a register without reset behind the core reset synchronizer.
It is unknown for the first core edge and low from the second edge until two
edges after ``rst_core_n`` rises. The top's whole job does not rest on this
argument.

In the slice's glue and whole jobs and in ``slice_update_port``,
``slice_group_picker``, ``slice_timer_wheel`` and ``slice_scrub``, an explicit x
of A1's RTL may take any value, because the reference lists one in each.

Faults in scratch copies
------------------------

Two scratch copies of C's tree (``build/c_broken``, ``build/c_broken_top``)
each had one gate enable cut down, with the target run on them
(``make c-a1-equivalence-units C_BUILD=... -o .../tree/applied``).

In the slice, ``!rst_n`` was dropped from the enable of the update port's
pending-bit gates (``g_pending_gate``), so that a reset no longer clears the
pending bits. The ``slice_update_port`` job ended with exit status 1 after 34 s.
The checker found the designs to differ at ``first_append`` in cycle 17 and
named the pending gates and ``pending[0]`` as suspects. All other jobs passed,
and the target failed with the slice not proved. The other two terms of that
enable would not have served, because each pending flop keeps its own load
condition behind the gate, so a wider enable is no fault.

At the top, ``push`` was dropped from the enable of the entry gates of
``qsch_update_port``, so that a full FIFO overwrites its oldest entry. The
``qsch_ingress`` job ended with exit status 1 after 17 s (a difference at
``upd_length`` in cycle 20), and the top's whole job with exit status 1 after
73 s (at ``u_slice1.upd_queue[7]`` in cycle 630). Both named the entry gate of
``g_update[0].u_port`` as suspect, and the target failed with the top not
proved.
