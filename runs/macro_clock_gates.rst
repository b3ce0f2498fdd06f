Macro clock gates, a trial
==========================

The clock pins of both SRAM macros draw power on every edge, accessed or
not (Ohio-GDM Specification, section 7.1). A staging macro draws 6.06 mW
this way with its enables high in 11% of the workload's cycles, and a
resident-row macro 3.03 mW with its chip enable high in 6%. A trial put
the macros behind clock gates. It is not part of the signed-off design:
the trial's top failed the sign-off command's electrical check and its own
spread check had 1.3 ps to spare, so the signed-off layouts of commits
0f6bd94 and 03b00c1 stand. The trial's RTL and flow changes are kept apart
from the main line.

1. Change
---------

- Partition: one gate (``ICGx1_ASAP7_75t_R``, test enable ``scan_en``)
  clocks the five staging macros of a partition, both ``rclk`` and
  ``wclk``, in cycles with the registered read or write enable high.
- Top: each resident-row macro gets its own gate, enabled by its registered
  chip enable. The top's clock step holds each gate off the tree builder
  and feeds it from the input of the nearest leaf buffer, in place of the
  leaf-sized buffer that fed the macro before, and swaps it to
  ``ICGx8DC_ASAP7_75t_SL`` (28 ps at SS into the macro's pin).
- Top: the clock gates of the register tree are moved up to their branch
  depth after the tree is built, by the same step that serves the trunk.
- Top ECO: a slew miss at a driver pin or on a clock net is never split, and
  the step stops if a macro clock pin has lost ``ck_core``.

A review of the change, made against the requirements, the specification and
the trial's builds, gave the findings that shaped the second and third top
builds (section 2): the RTL's gate took 171 ps at SS into the macro's pin, and
the ECO split that slew miss at the gate's own output, which left every
resident-row macro without a clock.

2. Results
----------

The partition was built once and checked with the sign-off command's slack,
electrical, clocks and power checks alone. The top was built four times on
that partition's views and checked with the slack and electrical checks alone.
The following table gives the figures, with the signed-off layouts for
comparison.

==================================  ===========  ===========  ===========  ===========  ===========
Figure                              signed off   partition    top, RTL     top, strong  top, gates
                                                 gated        gates        gates        balanced
==================================  ===========  ===========  ===========  ===========  ===========
partition power, workload           52.56 mW     31.21 mW     --           --           --
partition staging macros            41.00 mW     20.05 mW     --           --           --
partition setup / hold, sign-off    +23.1 / +3.3 +21.5 / +2.9 --           --           --
partition insertion / spread, SS    200.3 / 23.7 204.4 / 33.7 --           --           --
top setup / hold, sign-off          +0.3 / +5.0  +14.7 / +8.1 void         +9.0 / +7.5  +25.3 / +3.8
top electrical                      pass         pass         pass, void   pass         2 slew misses
``ck_core`` insertion, SS           527.9 ps     525.0 ps     --           544.8 ps     519.3 ps
spread outside the schedule, SS     78.1 ps      96.8 ps      --           117.5 ps     98.7 ps
RR group against its row, SS / FF   within 25    --           -218 / -105  -1.6 / -4.2  -7.0 / -9.0
==================================  ===========  ===========  ===========  ===========  ===========

The column "partition gated" has the partition's own figures and the
figures of a top built on it without gates of its own. The column "top, RTL
gates" is void, because its macros were unclocked after the ECO and the
slack check timed no path through them. The top's power was not measured in
the trial. From the macros' views the resident-row gates would save about
16 x 3.03 mW x 0.94, or 46 mW, and the partitions' gates measured 85 mW
over four partitions, about 131 mW of the signed-off 373.9 mW.

3. Open
-------

- The balanced top fails the electrical check on two pins: the input of
  ``scan_en_tree_270_0_1`` at 0.364 ns and the test enable of
  ``u_regs_c1.u_load_gate`` at 0.338 ns, against 0.32 ns at SS. Both hang on
  one hold buffer whose own output misses the ECO's slew limit, and which the
  ECO no longer splits. A split at the far loads of such a net is needed.
- The spread of 98.7 ps at SS leaves 1.3 ps. The partition's gated tree
  widened its own spread by 10 ps, and its earliest staging registers set
  the top's earliest sink.
- The tree builder puts a staging macro's ``rclk`` and ``wclk`` on two leaf
  nets behind the gate, 0.7 ps apart with ``wclk`` later, so the rule of
  section 6.2 that both share one net no longer holds as written.
- A non-zero RR row of the skew schedule stops the clock step, since the
  macro pin is then driven by its gate.
- The testbench passed every run on the trial's RTL, and nothing else of the
  function group (equivalence, gate-level simulation, mutants) was run.
