c-gating-slice: clock gates of revision C in the slice
======================================================

Revision C keeps the function of revision A1 and clocks the slice's rarely
loaded register groups through the ``clock_gate`` wrapper, as the group state
and the work vector already are. Every register keeps its name, width, reset
value and next-value logic. Each gate's enable is true in every cycle in which
a register of its group can load, the synchronous reset included, and its test
enable is ``scan_en``. The memory wrappers and macros keep the ungated
``clk_core``.

Load fractions
--------------

The fractions were counted in a scratch copy by a probe bound into the slice
units, on the simulator, with the bench's sustained workload (``+test=workload``,
``+seed=1``, 1.111 ns core period). The run column covers the whole run of
12,581 cycles, which is the span that the sign-off power check annotates. The
window column covers the bench's power window from 5,434.8 ns to 9,326.8 ns
(3,500 cycles) of steady load. Figures are for slice 0, and the other three
slices agree within 0.01. Where a group holds two lanes, both are given as
lane 0 / lane 1. For the pending bits the figure is the busiest gate's (queues
0 to 511 carry the load) and then an idle gate's, which opens only during the
reset.

A1 power is the sum of the group's flops in the sign-off power check of release
1.2b (typical corner, sustained workload).

.. list-table::
   :header-rows: 1

   * - Unit
     - Group
     - Bits
     - Load condition
     - Run
     - Window
     - A1 power (uW)
     - Gated
   * - update port
     - ``pending``
     - 1024
     - reset, or ``pending_write`` to its queue
     - 0.030 / 0.005
     - 0.064 / 0
     - 1111.6
     - 16 gates of 64
   * - update port
     - ``lane_source``, ``lane_queue``, ``lane_length``
     - 46
     - ``lane_select[l]``
     - 0.101 / 0.008
     - 0.231 / 0.020
     - 50.1
     - yes
   * - update port
     - ``lane_param``
     - 42
     - ``lane_valid[l]`` in phase 3
     - 0.108 / 0.008
     - 0.247 / 0.020
     - 45.1
     - yes
   * - update port
     - ``link_target``, ``link_value``
     - 40
     - ``lane_append[l]``
     - 0.093 / 0.008
     - 0.231 / 0.020
     - 42.7
     - yes
   * - update port
     - ``link_data``
     - 108
     - ``link_read_done[l]``
     - 0.048 / 0.002
     - 0.116 / 0.004
     - 115.0
     - yes
   * - update port
     - ``param_buffer_queue``, ``param_buffer_data``
     - 31
     - ``cfg_param_accept``
     - 0.008
     - 0
     - 32.9
     - yes
   * - update port
     - ``entry_queue``, ``entry_length``
     - 42
     - entry 0 / entry 1 load
     - 0.095 / 0.013
     - 0.237 / 0.036
     - 44.7
     - no
   * - update port
     - ``lane0_tail``, ``lane0_pending``
     - 11
     - phase 3
     - 0.249
     - 0.250
     - 12.0
     - no
   * - update port
     - ``set_late_queue``
     - 10
     - ``update_done[1]``
     - 0.008
     - 0.020
     - 10.5
     - no
   * - update port
     - ``pending_queue``, ``pending_value``
     - 11
     - every cycle
     - 1
     - 1
     - 13.7
     - no
   * - timer wheel
     - ``wheel_head``
     - 640
     - ``park``, at ``park_slot``
     - 0
     - 0
     - 695.9
     - yes
   * - timer wheel
     - ``wheel_valid``, ``wheel_pointer``
     - 70
     - reset, ``!init_done``, ``wheel_take`` or ``park``
     - 0.028
     - 0.003
     - 75.6
     - yes
   * - timer wheel
     - ``due_head``
     - 10
     - ``wheel_take`` or ``due_advance``
     - 0.003
     - 0.003
     - 11.0
     - no
   * - timer wheel
     - ``due_next``
     - 10
     - ``due_reading``
     - 0
     - 0
     - 10.9
     - no
   * - meter
     - ``s1_queue``, ``s1_group``, ``s1_emptied``
     - 17
     - phase 0 or ``scrub_start``
     - 0.284
     - 0.281
     - 19.1
     - no
   * - meter
     - data of stages 2 to 6
     - 555
     - every cycle
     - 1
     - 1
     - 699.8
     - no
   * - meter
     - ``resp_queue``, ``resp_length``
     - 21
     - ``s4_pull``
     - 0.101
     - 0.241
     - 22.7
     - yes
   * - scrub
     - ``scrub_cursor``, ``scrub_queue``
     - 42
     - reset or ``scrub_done``, and ``scrub_start``
     - 0.065
     - 0.063
     - 42.4
     - yes
   * - queue picker
     - ``pop_queue``, ``pop_group``, ``pop_emptied``
     - 17
     - ``select_valid``
     - 0.101
     - 0.241
     - 18.7
     - yes
   * - group picker
     - ``pull_q_tenant``
     - 8
     - ``pull_valid``
     - 0.101
     - 0.241
     - 10.7
     - no
   * - group picker
     - ``pick_tenant``, ``pick_owned``
     - 56
     - ``pull_q_valid``
     - 0.101
     - 0.241
     - 60.9
     - yes
   * - group picker
     - ``select_onehot``, ``select_index``, ``select_tenant``
     - 62
     - ``pick_valid``
     - 0.101
     - 0.241
     - 67.6
     - yes
   * - group picker
     - ``charge_deficit``
     - 16
     - ``s4_pop``
     - 0.101
     - 0.241
     - 17.8
     - yes
   * - group picker
     - ``second_group_q``, ``second_queue_q``
     - 16
     - ``second_append``
     - 0.008
     - 0.020
     - 17.1
     - no
   * - work vector
     - ``work_pop_tenant``, ``work_set_tenant``
     - 16
     - ``select_hit``, and ``second_set``
     - 0.101 / 0.008
     - 0.241 / 0.020
     - 16.7
     - yes
   * - work vector
     - ``work_append_tenant``
     - 8
     - ``first_append``
     - 0.093
     - 0.231
     - 8.4
     - no
   * - work vector
     - ``work_old_owner``, ``work_new_owner``
     - 16
     - any bit of ``group_config_write``
     - 0.003
     - 0
     - 17.2
     - no
   * - slice
     - ``cfg_q_write``, ``cfg_q_addr``, ``cfg_q_wdata``
     - 38
     - ``cfg_valid``
     - 0.018
     - 0
     - 40.2
     - no
   * - slice
     - ``read_memory``, ``read_state``, ``read_high``, ``read_queue``, ``read_data``
     - 45
     - ``cfg_q_valid`` and a read
     - 0.003
     - 0
     - 48.6
     - yes
   * - slice
     - ``cfg_rdata``
     - 32
     - ``read_delay[3]``
     - 0.003
     - 0
     - 34.8
     - yes
   * - slice
     - ``init_busy``, ``init_done``, ``init_index``
     - 10
     - reset or ``init_busy``
     - 0.025
     - 0
     - 11.0
     - no
   * - slice
     - ``now_q``, ``phase``
     - 18
     - every cycle
     - 1
     - 1
     - 22.1
     - no

The remaining flops outside the group state are single-bit valids and state
bits that load every cycle or nearly so. The group state (3,235 flops) and the
work vector's two 256-bit registers were already gated in A1.

Gates
-----

Every new gate takes its enable from flops through a few levels of logic, and
three kinds also from the reset port ``rst_n``, as the group state's gates
already do. Where the enable equals the old load condition
exactly, the ``if`` around the assignment was dropped, so that the enable
multiplexer of each flop goes away and pays for the gates. Where the enable is
wider than the condition, or a per-entry condition remains, the ``if`` stays.

.. list-table::
   :header-rows: 1

   * - Instance
     - Group
     - Enable
     - Source
     - ``if``
   * - ``u_update_port.g_pending_gate[k].u_gate``
     - ``pending[64k+63:64k]``
     - ``!rst_n || (pending_write && pending_queue[9:6] == k)``
     - ``rst_n`` port, flops ``pending_write`` and ``pending_queue``
     - kept (per bit)
   * - ``u_update_port.u_lane_gate``
     - lane items of both lanes
     - ``init_done && phase == 1 && lane_valid != 2'b11``
     - flops ``init_done``, ``phase``, ``lane_valid``
     - kept
   * - ``u_update_port.g_lane_param[l].u_gate``
     - ``lane_param[l]``
     - ``lane_valid[l] && phase == 3``
     - flops ``lane_valid``, ``phase``
     - dropped
   * - ``u_update_port.g_link[l].u_target_gate``
     - ``link_target[l]``, ``link_value[l]``
     - ``lane_try[l]`` (``lane_valid[l]`` in phase 0)
     - flops ``lane_valid``, ``phase``
     - kept
   * - ``u_update_port.g_link[l].u_data_gate``
     - ``link_data[l]``
     - ``link_read_done[l]``
     - flop
     - dropped
   * - ``u_update_port.u_param_buffer_gate``
     - parameter buffer
     - ``cfg_param_accept``
     - flops ``cfg_q_valid``, ``cfg_q_write``, ``cfg_q_addr``, ``cfg_q_wdata`` through the address decode and group limit
     - dropped
   * - ``u_timer_wheel.u_head_gate``
     - ``wheel_head``
     - ``park`` (``s5_pop && !s5_admit``)
     - flops
     - dropped (the per-slot decode stays)
   * - ``u_timer_wheel.u_wheel_gate``
     - ``wheel_valid``, ``wheel_pointer``
     - ``!rst_n || !init_done || wheel_take || park``
     - ``rst_n`` port, flops, and the 6-bit compare in ``wheel_take``
     - kept
   * - ``u_meter.u_resp_gate``
     - ``resp_queue``, ``resp_length``
     - ``s4_pull``
     - flop
     - dropped
   * - ``u_scrub.u_cursor_gate``
     - ``scrub_cursor``, ``scrub_queue``
     - ``!rst_n || scrub_start || scrub_done``
     - ``rst_n`` port and scrub flops
     - kept
   * - ``u_queue_picker.u_pop_gate``
     - ``pop_queue``, ``pop_group``, ``pop_emptied``
     - ``select_valid``
     - flop
     - dropped
   * - ``u_group_picker.u_pick_gate``
     - ``pick_tenant``, ``pick_owned``
     - ``pull_q_valid``
     - flop
     - dropped
   * - ``u_group_picker.u_select_gate``
     - ``select_onehot``, ``select_index``, ``select_tenant``
     - ``pick_valid``
     - flop
     - dropped
   * - ``u_group_picker.u_charge_gate``
     - ``charge_deficit``
     - ``s4_pop``
     - flop
     - dropped
   * - ``u_work.u_tenant_gate``
     - ``work_pop_tenant``, ``work_set_tenant``
     - ``select_hit || second_set``
     - flops
     - kept
   * - ``u_read_gate``
     - read capture
     - ``cfg_q_valid && !cfg_q_write``
     - flops
     - dropped
   * - ``u_answer_gate``
     - ``cfg_rdata``
     - ``read_delay[3]``
     - flop
     - dropped from each arm of the choice

The pending bits are gated 64 to a gate. With one write in two cycles under
load, smaller gates would add more gate power than they save in flops, and
the enable is the same compare of four register bits at any size.

Groups left ungated, and why:

* The data of metering stages 2 to 6 (555 flops, 0.70 mW) load every cycle
  with no condition. A stage-valid enable would make them hold between pulls
  where A1 loads them, which changes register values and needs a sequential
  proof against A1. It would save about 0.5 mW.
* The update entries load on ``upd_valid`` from the port and on the lane
  choice, the second lane's set and link target on the commit logic, the
  second append on ``second_append``, and the work vector's append and owner
  tenants on ``first_append`` and a 48-input OR. Their enables would be deep
  or arrive late at a gate.
* ``pull_q_tenant`` and the configuration capture load on the ports
  ``pull_valid`` and ``cfg_valid``.
* Stage 1, the lane 0 tail, ``due_head``, ``due_next`` and the initialization
  registers are small or load in a quarter of the cycles, and a gate would
  save little.

Expected saving
---------------

The saving of each group is its A1 power times the fraction of cycles in which
its gate is closed (run column), less 2.2 uW for each gate, the upper end of
an ICG's cost of one to two flops. (A1's own closed ICGs drew 0.34 uW each.)

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - Gates
     - Saving (uW)
   * - pending
     - 1024
     - 16
     - 1057
   * - wheel heads
     - 640
     - 1
     - 694
   * - link data
     - 108
     - 2
     - 108
   * - wheel flags and pointer
     - 70
     - 1
     - 71
   * - select and pick (group picker)
     - 118
     - 2
     - 111
   * - read capture and answer
     - 77
     - 2
     - 79
   * - lane items, lane parameters, link target
     - 128
     - 5
     - 110
   * - scrub cursors
     - 42
     - 1
     - 37
   * - parameter buffer
     - 31
     - 1
     - 30
   * - response, pop, charge, work tenants
     - 70
     - 4
     - 59
   * - total
     - 2308
     - 35
     - 2357

With 1.1 uW for every flop in place of A1's figures, the total is 2.40 mW.
The estimate takes the slice's logic power from 7.28 mW to about 4.9 mW,
against the goal of 5.82 mW. It leaves out the clock tree, whose leaf
buffers behind the new gates also stop, and whatever buffers the tree builder
adds under them. It rests on the RTL's activity and A1's layout, and no layout
or power check of revision C has been run.

Results
-------

Both levels' benches pass on revision C's RTL with A1's bench patch. The mutant
draws differ from A1's, because they are taken from the changed sources.

.. list-table::
   :header-rows: 1

   * - Check
     - Slice, run ``c_func_slice``
     - Top, run ``c_func_top``
   * - bench runs
     - 12 of 12 (15 items)
     - 12 of 12 (16 items)
   * - lines
     - 100 % (829 of 829)
     - 99.05 % (1,460 of 1,474)
   * - branches
     - 100 % (353 of 353)
     - 98.76 % (556 of 563)
   * - mutants
     - 27 of 30 (A1: 27 of 30)
     - 29 of 30 (A1: 28 of 30)
   * - control mutants
     - 20 of 20 (A1: 20 of 20)
     - 20 of 20 (A1: 19 of 20)
   * - loaded and single-slice dispatch rate
     - 1.0, 0.25
     - 1.0, 0.25

The slice's three survivors are A1's own (``work_append_valid`` stuck at 1,
``work_pop_valid`` inverted, and the ``s1_pull`` reset arm), and the top's is
in ``u_issue``. The top's uncovered lines and branches are the same 14 lines
and 7 branches of ``qsch_meter`` as in A1. A first slice run left two
``else`` arms that the new gates made unreachable (the ``if (park)`` of
``wheel_head`` and the last arm of ``cfg_rdata``), so both conditions were
dropped and the run repeated.

The draws above hit the new gates once, so 26 mutants of the new enables were
also run in a scratch copy through all 12 bench runs on the simulator. Each gate
was shut, narrowed, moved to the wrong pending block, or lost one term of its
enable. 21 were caught. The unchanged copy passed. The five survivors are:

* ``link_data`` and the ``select_*`` registers with their gates always open.
  These registers are read only in the cycle after they load, so the mutants
  are equivalent.
* ``u_wheel_gate`` without ``!rst_n``. The reset clears ``init_done`` at its
  first edge, after which ``!init_done`` opens the gate, so a reset of two
  cycles or more gives the same state.
* ``u_wheel_gate`` without ``!init_done``. The pointer then stays at 0 through
  the initialization pass and catches up with ``now`` one slot a cycle after
  it, over empty slots. A difference needs a park within that catch-up whose
  slot wraps behind the pointer, which the bench does not make.
* ``u_tenant_gate`` without ``select_hit``, so ``work_pop_tenant`` never loads
  and the pop's recompute names no tenant. This is the gap behind A1's
  survivor ``work_pop_valid`` inverted, because the early clear already drops
  the bit of a tenant whose last listed queue is pulled.

Synthesis of the slice (the flow's synthesis script, block variant, slow
corner):

.. list-table::
   :header-rows: 1

   * - Figure
     - A1
     - C
   * - cells
     - 36,048
     - 35,134
   * - registers
     - 6,898
     - 6,898
   * - clock gates
     - 50
     - 85
   * - area (um2)
     - 9,007.1
     - 8,973.6
   * - estimated spare time at 1,111 ps
     - 1 ps
     - 4 ps
   * - worst and total slack, ideal clocks (ps)
     - -57.6, -1,103
     - -76.6, -16,025

The netlist of revision C is equivalent to its RTL (the flow's equivalence
job, exit 0). Revision C was not proved equivalent to A1. A scratch job that
compared C's RTL with A1's netlist gave no answer after 35 minutes and was
stopped, so the equality with A1 rests on the benches and on the argument
that each enable covers its group's load condition. The four-state check of
the top's RTL from an unknown start passes (871 cycles, no unknown sample).

For review
----------

* Enable timing. A gate's clock arrives ahead of its flops' by the leaf
  buffers, so its enable has less time than a path to a flop. On the
  synthesized netlist with ideal clocks at the slow corner, the new gates'
  enables have at least 138 ps (``u_wheel_gate``, from ``rst_n``), and those
  without the reset term at least 657 ps. The 18 new gates that take
  ``!rst_n`` load the reset port's net further: the worst existing group gate
  enable fell from 148 ps to 88 ps. The reset net is buffered in layout, but
  the clock tree stage should check ``rst_n`` to every ``ENA`` pin.
* Synthesis's own ideal-clock total slack grew from -1,103 to -16,025 ps,
  while its layout estimate gives C 4 ps of spare time against A1's 1 ps.
  Its worst path moved to ``u_group_picker.pull_q_tenant`` to
  ``u_work.work_raw``, which the gating does not touch. The cause was not
  looked into. Static timing of both netlists with the functional
  constraints, ideal clocks and no wires finds no negative endpoint, and the
  worst slack falls from 92.9 to 53.6 ps, in both cases from ``rst_n`` to the
  group deficits. The reset port's paths should be watched in placement.
* Reset. The pending bits, wheel flags and pointer, and scrub cursors reset
  synchronously, so their gates open on ``!rst_n``. The other gated groups
  have no reset and keep their A1 behavior, unknown until first loaded.
* Scan. Every new gate has ``scan_en`` as its test enable, so shift clocks
  every flop. In capture the gated groups capture only with their enables,
  as the group state already does.
* Forwarding and SRAM paths. The metering pipeline's stages and its charge
  forwarding are unchanged, since its stage data stay on ``clk_core``. The
  link data captured from the state memories (``link_data``) and the read
  answer (``cfg_rdata``) now load on gated clocks. Their data still come from
  the macros' outputs, so the timing of those paths moves by the gated leaf's
  latency.
* Parking. The workload parks no queue, so the wheel heads' gate never opens
  there. Other bench runs park queues, and every park opens the single gate
  for all 640 flops.
