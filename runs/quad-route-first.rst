First route of the partition
============================

The partition went from its placed database to GDS with ``make
layout-quad-final`` and then through the whole sign-off with ``make
signoff-quad``. The first two attempts ran on the netlist of the 8-tap window
(5,043 scan flops): the first on the new stage scripts before two fixes that it
called for, the second with them. The window then went to 6 taps, and the
third attempt ran on the new netlist (23,909 cells, 4,659 registers) from
commit 679a530, and passed the whole sign-off (`signoff-rxbf_quad
<signoff-rxbf_quad.rst>`_).

Stages
------

The tree step takes the SRAMs' clock pins off the core clock, moves each gate
behind a regional gate to the centre of the registers that it clocks, and
holds every clock gate in place while the tree builder works with a skew bound
of 0.20 ns and leaves of at most eight loads. It then hangs each SRAM clock pin
on the root net through a buffer beside the pin, buffers the long wire from
the root, reads the SDC again with the tree built so that the port budgets
count from the registers' mean arrival, and repairs setup and hold with a hold
margin of 0.1 ns. Global routing runs on Metal2 to Metal5 with the adjustments
of 0.65, 0.5 and 0.15, after a diode has been put inside the edge next to each
of the 99 input pins. Detailed routing repairs antennas. Fill cells without
decaps follow, and the ECO stage times the routed partition on extracted wires
and repairs only where it still misses.

.. list-table:: Third attempt, clk_core, slow corner for setup and fast corner for hold
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Overflow
     - Router violations
   * - tree and its repair, placement wires
     - +1.53
     - +0.100
     -
     -
   * - global route and its repairs
     - +1.51
     - +0.099
     - 0
     -
   * - detailed route, extracted
     - +1.56
     - +0.087
     - 0
     - 0

TNS is zero at every stage, and clk_cfg keeps 35 ns of setup slack and
0.12 ns of hold. The global route used 17.4% of the tracks, with its tightest
gcells at 87% in the middle of the logic and none above 100%, so detailed
routing started from a clean global route. It ended with no violation after
seven iterations, and cured the 42 antenna violations that it found with
jumpers. The ECO stage found nothing to repair. Each stage took under 20 s on
four threads, and the whole target about two minutes.

.. list-table:: Clock trees, third attempt
   :header-rows: 1

   * - Clock
     - Sinks
     - Buffers
     - Latency (ns)
     - Skew of the builder (ns)
   * - clk_core
     - 4,453
     - 1,274
     - 1.42 to 1.50
     - 0.077
   * - clk_cfg
     - 206
     - 39
     - 0.47 to 0.48
     - 0.010

With the derates included, the timer puts the registers of clk_core 0.223 ns
apart. The SRAMs are clocked about 0.8 ns ahead of the registers, which gives
the read into the capture flops that time. Hold at the SRAM inputs, whose own
hold time is 0.39 ns at the fast corner, is left to the repair.

Failures and fixes
------------------

The first sign-off run failed one item::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_core_n

The placement had put a buffer behind ``rst_core_n``, but setup repair after
the tree removed buffers on the bounded reset path and joined the two flops of
the core reset synchronizer to the bare port. The flow now repairs setup
without removing buffers (``SKIP_BUFFER_REMOVAL``).

The first tree also moved two regional clock gates far from the clock pin, to
which the floorplan had anchored them: ``u_record_gate`` to x = 912 um and
``u_replay_gate`` to x = 1,349 um, against the pin at x = 1,647 um. The tree
step now holds every clock gate in place until the tree is built and
repaired. The two fixes together cost 0.1 ns of setup slack, which the
partition has to spare.

.. list-table:: Before and after the fixes, 8-tap netlist, clk_core
   :header-rows: 1

   * - Figure
     - First attempt
     - Second attempt
   * - ports without a buffer
     - 1
     - 0
   * - farthest regional gate from the clock pin
     - 735 um
     - 37 um
   * - latency (ns)
     - 1.42 to 1.50
     - 1.40 to 1.46
   * - skew of the builder (ns)
     - 0.081
     - 0.063
   * - setup WNS, flow, extracted (ns)
     - +1.61
     - +1.51
   * - hold WNS, flow, extracted (ns)
     - +0.082
     - +0.086
   * - setup and hold WNS, sign-off (ns)
     - passed, figures not kept
     - +1.519 and +0.061

The first run was stopped after its DRC had run for 70 minutes, since the
second layout replaced it; by then all checks but DRC, equivalence and the
record had passed or failed as above. The whole run on the second layout was
stopped after about ten minutes, once the gate-level simulation and the RTL
comparison had failed on a netlist that no longer matched the 6-tap RTL. The
partition was synthesized again and laid out anew before the third run.

Unchecked and open
------------------

The SRAMs' Liberty gives the capacitance limit of their data outputs in farads
while its unit is the picofarad, so the flow sees a limit of nearly zero and
puts a buffer between some SRAM outputs and their capture flops. Sign-off
reads the limit as 64 fF and passes these pins. The buffers cost about
0.09 ns on the read path, which still holds the worst setup slack.

The flow's own timing reads one set of extracted parasitics at both corners;
only sign-off times the slow corner with maximum and the fast one with minimum
RC. The edge diodes protect the partition's inputs from the top's wires, which
neither the router nor sign-off can see. The stricter antenna deck on the
top's GDS is still to be run. The static drop was measured with the supply
ideal at every TopMetal1 strap, and the top's own grid adds its share.
