Slice split into units
======================

Run ``slice-split``: the slice RTL frozen at commit ``4acc83f`` was split into one module per unit of the specification (queue-update port, namespace-group picker, queue picker, metering pipeline with the admission compare and charge in ``slice_admit``, tenant-work vector, timer wheel, scrub and macro port schedule). The split changes no function, adds or removes no register, and keeps the macro instances directly under ``qsch_slice``.

The split RTL was synthesized with the project's synthesis script, and its netlist was proved equal to the frozen RTL as the reference by the equivalence checker, with ``scan_en`` held at 0, four reset cycles and the eight macros compared at their pins. Because the registers moved into unit instances and changed their names, the proof pairs no registers by name and searches the relation itself.

.. list-table::
   :header-rows: 1

   * - Proof
     - Result
   * - split netlist against the split RTL, the project's equivalence target
     - equivalent, exit 0
   * - split netlist against the frozen RTL, registers unpaired, after renaming the unit prefixes off the netlist's register names
     - equivalent, exit 0
   * - the same without the renaming
     - no answer (exit 2), the search's budget of 2,524 s used up

The bench through sign-off (lock, design and bench) passed at both levels on the split RTL.
