Plan of TAMBAQUI-RXBF
=====================

TAMBAQUI-RXBF is the receive beamformer and Doppler vessel tracker of a
wearable transcranial monitoring patch. Its 8x8 array is sampled at 8 MSPS
and 12 bits. Four quadrant partitions (``rxbf_quad``, ``u_quad0`` to
``u_quad3``) record 512 samples of their 16 channels after each pulse and
replay the record through a tap window to form partial beams. The top
(``rxbf``) adds the four partials, demodulates them, integrates eight range
gates per beam, accumulates lag-zero and lag-one autocorrelation over a pulse
ensemble and moves a 4x4 beam set over an 8x8 steering grid to follow the
vessel. The core clock is 120 MHz, so a sample instant lasts 15 cycles. Ports
and registers are in ``interface.rst``.

This section fixes the arithmetic. Every rule here is followed bit for bit by
the RTL and by the reference model in ``model/``.

Delay split
-----------

Element (c, r) has the half-pitch coordinates X = 2c - 7 and Y = 2r - 7. A
beam is a point (i, k) of the steering grid, with column slope
sx = ``SLOPE_X[i]`` and row slope sy = ``SLOPE_Y[k]`` in 1/128 sample per half
pitch. The exact delay of the element for that beam is t = sx X + sy Y in
1/128 sample, and it is rounded once to eighths of a sample:

    e = floor((t + 8) / 16)

The set's beam b = 4 v + u (u, v from 0 to 3) is grid point (i, k) =
(column + u, row + v), where column and row are the set position. For each
pulse the top finds, for each quadrant q, the smallest e over the quadrant's
16 elements and the set's 16 beams, and from it the whole-sample offset

    O_q = floor(e_min / 8)

The partition splits the local delay l = e - 8 O_q into the whole part
d = floor(l / 8) and the fraction f = l mod 8. When d > TAPS - 2 the delay is
clamped to d = TAPS - 2 and f = 7. ``CLAMPS`` adds one for each clamped
channel of each beam sample, so a clamped channel and beam adds 512 in a
replayed pulse.

Window depth and steering range
-------------------------------

The window holds ``TAPS`` rows, and tap d + 1 must exist, so every local
delay must stay below TAPS - 1 samples. The default grid of each depth is
uniform in sine from minus to plus its edge. Its slopes are 128 sin(a),
rounded half away from zero, for K = 2.0 samples per pitch (0.385 mm at
8 MSPS and 1540 m/s), and they apply to both axes.

The block is built with 6 taps, the depth whose partition came nearest
17,000 cells in the first synthesis (``runs/taps.rst``), so its default grid
reaches 17 degrees. A wider grid can still be written, and the delays beyond
the window are clamped and counted.

The model's sweep takes every set position from (0, 0) to (4, 4) and every
quadrant. With the default table no delay is clamped at any depth
(``test_r8_default_table_never_clamps`` in ``tests/test_model.py``).

.. list-table:: Default steering grid
   :header-rows: 1

   * - TAPS
     - Edge
     - Slopes
     - Largest local delay
     - Widest edge with no clamp
   * - 6
     - 17 degrees
     - -37, -27, -16, -5, 5, 16, 27, 37
     - 36 eighths (d = 4)
     - 17.5 degrees
   * - 7
     - 23 degrees
     - -50, -36, -21, -7, 7, 21, 36, 50
     - 47 eighths (d = 5)
     - 23.0 degrees
   * - 8
     - 25 degrees
     - -54, -39, -23, -8, 8, 23, 39, 54
     - 51 eighths (d = 6)
     - 26.6 degrees
   * - 9
     - 25 degrees
     - -54, -39, -23, -8, 8, 23, 39, 54
     - 51 eighths (d = 6)
     - 34.5 degrees
   * - 10
     - 25 degrees
     - -54, -39, -23, -8, 8, 23, 39, 54
     - 51 eighths (d = 6)
     - 36.1 degrees

The widest edge is the largest, in steps of 0.1 degree, up to which no set
position clamps. At 7 taps the default sits on that limit, since 47 eighths
is the largest local delay that needs no clamp. A 25 degree grid clamps in
every set and quadrant case at 6 taps and in 48 of the 100 cases at 7 taps.
``python3 model/sweeps.py`` prints these figures.

Each default table gives 64 distinct delay sets over the 64 grid points.
Rounding to eighths misses the exact delay of the table's slopes by at most
1/16 sample, and the bound is reached. Against the delay of the unrounded
slopes the error is at most 0.093, 0.094 and 0.089 sample at 6, 7 and 8 to 10
taps, within the bound of 1/16 + 7/128 sample that slope rounding over 14
half pitches allows (``test_r1_grid_gives_distinct_delay_sets``).

Partial beam
------------

x_j[n] is row n of local channel j of the pulse's record, and zero for n
outside 0 to 511. For the beam sample of replay step s (0 to 511) and beam
b, each channel contributes

    v_j = (8 - f) x_j[s + O_q + d] + f x_j[s + O_q + d + 1]

a 15-bit value that keeps the three fraction bits, times its weight w_j (8
bits, unsigned), and the partial beam is

    P_q[s, b] = sum over j of w_j v_j

which is 27 bits, signed, and exact.

Partition pipeline
------------------

A replay command passes eleven register stages, one a cycle, so
``psum_valid`` follows ``rep_valid`` by 11 cycles. Synthesized at the slow
corner for a 5 ns clock, with wires estimated from the area, no stage takes
more than 5.7 ns from its clock to the next register's input, against 8.333 ns
in operation, which leaves room for the scan multiplexer, OCV and skew. All
stages sit behind the replay gate.

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers
     - Content
   * - 1
     - ``u_replay``
     - the command from the ports: valid, slopes, start, advance, offset
   * - 2
     - ``column_term``, ``row_term``
     - sx X for the four columns, sy Y + 8 - 128 O_q for the four rows
   * - 3
     - ``local_delay``
     - l = (column term + row term) >> 4 for each channel
   * - 4
     - ``near_sample``, ``far_sample``
     - the clamp and split of l, taps d and d + 1, and f
   * - 5
     - ``low_pair``, ``high_pair``
     - x0 + m0 and m1 + 2 m2, where m_k is tap d + 1 if bit k of f is set
       and tap d otherwise
   * - 6
     - ``sample``
     - v = x0 + m0 + 2 m1 + 4 m2
   * - 7
     - ``low_product``, ``high_product``
     - v times each nibble of w
   * - 8
     - ``product``
     - w v
   * - 9
     - ``group_sum``
     - four sums of four channels
   * - 10
     - ``half_sum``
     - two sums of two groups
   * - 11
     - ``psum_data``
     - the partial beam

The window shifts at the fourth clock edge from an advance, the edge at which
stage 4 takes the taps for the command that came with it, so a command sees
the advances of the cycles before it and none of its own. ``rep_start`` loads
the row pointer with ``rep_offset`` at its second edge, and each advance moves
the pointer on by one in the same way. The macros read the pointer's row at
the third edge and the capture registers take ``A_DOUT`` at the fourth, in
step with the window shift, which takes the row captured before. A row outside 0 to 511 is not read, and a flag that
travels with it puts zero into the window.

The record path loads a beat register only in the cycle of its beat, through
a gate of its own for each of the four beats, and writes the row in the cycle
after beat 3. The window and the capture registers load through their own
gates inside the replay region, opened by the advance and by the fetch.

Top
---

The beam sample is S[s, b] = P_0 + P_1 + P_2 + P_3 (29 bits). The carrier
phase of step s is phi_s = (s * ``PHASE_INC``) mod 65536, and its table index
is p = phi_s >> 8. The tables hold

    C[p] = round(2047 cos(2 pi p / 256)),  N[p] = round(-2047 sin(2 pi p / 256))

with round half away from zero. The demodulated sample is

    I[s, b] = (S C[p]) >> 11,  Q[s, b] = (S N[p]) >> 11

with arithmetic shifts (floor), 30 bits each.

Gate g covers steps ``GATE_START[g]`` to ``GATE_START[g] + GATE_LEN[g] - 1``.
Its result for beam b is the sum of I (and of Q) over those steps, shifted
right arithmetically by ``GATE_SHIFT`` and saturated to 16 bits:
z = (zI, zQ).

For the pulse's n-th place in the ensemble (n from 0), each pair (g, b)
updates with

    p0 = round5(zI^2 + zQ^2)
    p1r = round5(zI zIp + zQ zQp)
    p1i = round5(zQ zIp - zI zQp)

where (zIp, zQp) is the pair's stored z of the previous pulse and
round5(x) = floor((x + 16) / 32). The first pulse of an ensemble writes
R0 = p0 and R1 = 0. A later pulse adds p0 to R0, and adds (p1r, p1i) to R1 if
it forms a lag-one product. Every pulse stores its own z. A pulse forms a
lag-one product when it is not the first of its ensemble and no trigger was
dropped, and no pulse was recorded without replay, since the previous
accepted pulse. The bound that keeps R0 and R1 within 32 bits is given under
Autocorrelation memory.

Word widths
-----------

The widths hold the worst case of every input, so nothing but z saturates.
The extremes come from ``test_package_widths_hold_worst_case``, which also
checks them against ``rtl/rxbf_pkg.sv``.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Why
   * - sample x
     - 12, signed
     - converter word
   * - slope
     - 8, signed
     - 1/128 sample per half pitch, 128 sin(a) for any angle
   * - rounded delay e
     - 8, signed
     - -112 to 112 eighths for slopes of -128 at the corner elements
   * - offset O_q
     - 6, signed
     - -14 to 14, so one bit is spare
   * - whole part d
     - clog2(TAPS)
     - reaches every tap
   * - fraction f
     - 3
     - eighths of a sample
   * - interpolated v
     - 15, signed
     - -16,384 to 16,376
   * - weighted w v
     - 23, signed
     - -4,177,920 to 4,175,880 with weights to 255
   * - partial P_q
     - 27, signed
     - -66,846,720 to 66,814,080 over 16 channels
   * - beam sum S
     - 29, signed
     - -267,386,880 to 267,256,320 over four partials
   * - carrier C, N
     - 12, signed
     - -2047 to 2047
   * - I, Q
     - 30, signed
     - -267,256,320 to 267,256,320 after the shift, so one bit is spare
   * - gate sum
     - 39, signed
     - 512 steps of I or Q, at most 136,835,235,840, so one bit is spare
   * - z
     - 16, signed
     - after ``GATE_SHIFT``, saturated
   * - p0, p1r, p1i
     - 27 unsigned, 28 signed
     - round5 of a sum of two 31-bit products, at most 2^26
   * - R0
     - 32, unsigned
     - at most 16 x 2^26 = 2^30
   * - R1, each half
     - 32, signed
     - at most 15 x 2^26 in magnitude
   * - beam score
     - 34, unsigned
     - eight gates of R0, at most 2^33, against a 32-bit threshold
   * - carrier phase
     - 16
     - turn in 1/65536, the table index is its upper 8 bits

Autocorrelation memory
----------------------

Each of the two banks (``u_acc0``, ``u_acc1``) is a 256x64 SRAM. Pair
p = 16 g + b of gate g and beam b takes rows 2p and 2p + 1, and a frame reads
the bank out in address order.

.. list-table::
   :header-rows: 1

   * - Row
     - Bits
     - Content
   * - 2p
     - 63:32
     - R0, unsigned
   * - 2p
     - 31:16
     - zI of the last pulse
   * - 2p
     - 15:0
     - zQ of the last pulse
   * - 2p + 1
     - 63:32
     - real part of R1, signed
   * - 2p + 1
     - 31:0
     - imaginary part of R1, signed

Since zI and zQ are 16 bits, zI^2 + zQ^2 and both halves of
z conj(z_prev) stay within 2^31 in magnitude, and after round5 every product
is at most 2^26 (p0 reaches it at z = (-32768, -32768)). R0 adds at most 16
products and stays at or below 2^30. Each half of R1 adds at most 15 and
stays at or below 1,006,632,960, under 2^31. No field can wrap, and none is
saturated. ``test_autocorrelation_bound_sixteen_pulses`` runs z = (20000,
20000), (-32768, -32768) and (32767, -32768) through 16 pulses and reads the
exact sums back from the pair words. Without the shift, 16 pulses of
(20000, 20000) would already pass 2^32.

Beam search
-----------

When ``CTRL.search`` is set, after the last pulse of an accumulated ensemble
each beam's score is the sum of R0 over the gates that ``SCORE_MASK``
selects. The best beam is the one with the highest score, the lowest index on
a tie. If its score is at least the threshold, the set moves one step towards
it on each axis where it lies on the set's edge (u or v of 0 moves down, 3
moves up), clamped to 0 to 4. Otherwise the set moves to the next of the four
tiles (column, row) (0, 0), (4, 0), (0, 4), (4, 4), in that order, starting
with the first after reset. The new position applies from the next ensemble.
A skipped ensemble moves nothing.

The header's best beam and its below-threshold bit are formed for every
accumulated ensemble, from that ensemble's ``SCORE_MASK`` and threshold,
whether or not ``CTRL.search`` is set. The sweep order advances only on a
sweep, so a recenter between two sweeps leaves it where it was. A sweep whose
move ``CTRL.load_set`` replaces still advances the order. The move starts from
the set of the ensemble just finished, which the header shows. ``SEARCH``
gives the position for the next ensemble, the last best beam, and the sweep
bit when the last search swept. With ``CTRL.search`` low, ``SEARCH`` still
takes each ensemble's best beam, with the sweep bit clear.

Ensembles and configuration
---------------------------

An ensemble is ``ENS_LEN`` accepted and replayed pulses. A committed
configuration is applied at the first pulse of the next ensemble; with
``CTRL.load_set`` set, the set then moves to ``SET_POS``, in place of any
search move.

That first pulse is the first accepted pulse after an ensemble ends, or after
``rst_core_n``, whether it is replayed or not. While ``CTRL.replay`` is low no
ensemble starts, so every accepted pulse is such a first pulse, and a commit
that sets replay again takes effect at the next pulse.
``rst_core_n`` returns the active configuration to its reset values and drops
a staged configuration that was not yet applied.

The pulses of a skipped ensemble are replayed and count towards its length,
so the next ensemble starts where it would have without the skip.

The header counts the triggers dropped from the ensemble's first accepted
trigger to the last autocorrelation update of its last pulse. Triggers
dropped in a pulse recorded without replay, or in a skipped ensemble, show
only in ``DROPPED``. The skipped count covers the ensembles skipped between
the previous accumulated ensemble and this one.

Saturation count
----------------

The header's bits 10:0 count the gate results of the ensemble that
saturated. The count is built in ``rtl/`` from few cells beside logic that
exists:

- ``rxbf_gates`` registers a flag beside ``final_valid``'s successor: it is
  high for one cycle when the result that the holding bank takes saturated,
  from the same shifted sums that the clamp reads. Registering it keeps the
  variable shift and the range test out of the counter's cycle.
- ``rxbf_seq`` keeps an 11-bit count that clears when an accumulated ensemble
  starts, at the same edge that gives the ensemble its bank, and adds 1 for
  each flag while the engine owns a bank, stopping at 2,047.
- ``rxbf_readout`` copies the count into the closing bank's header register
  on ``header_load``, beside the other fields, so a frame sent again after
  ``rst_sys_n`` has the same count, and the banks never mix.

``header_load`` is high in the cycle after the last update of the ensemble's
last pulse, and the copy is taken at the end of that cycle, the same edge at
which the header's other fields are taken. The frame is formed 134 cycles
later, from the bank's header register. The last result of a pulse is flagged
at least 54 cycles before ``update_done`` (beam 15 enters the holding bank 15
cycles after ``gate_end``, and its flag one cycle later), so no result of the
ensemble arrives after the copy. A trigger in that cycle, the earliest that
is accepted, reaches the start of its ensemble two cycles later, so the count
clears two edges after the copy. ``header_bank`` is the bank of the ensemble
that closed, held until the next ensemble closes, so a new ensemble in the
other bank does not change it.

Its 34 flops (flag, count and two header copies) are synthesized and laid
out with the rest of the top. The flag is a plain flop of ``rxbf_gates``,
the count stands behind the sequencer's clock gate and the two header
copies behind the readout's (see Idle-energy budget). Release 1.2 first
added the count by an ECO on release 1.1's routed top (see Release 1.2 ECO).

Partition budgets
-----------------

The partition's port delays count from the mean clock arrival at its own
registers, as the top's do. They follow from the first floorplan: partitions of
about 1.53 x 1.04 mm in two rows, channels of at most 40 um between them, the
south strip under the south row and the top strip over the north row. We take
0.45 ns for a slow-corner clock-to-output, 0.7 ns for the block-wide clock skew,
and about 0.4 ns for a buffered millimetre of TopMetal1.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Clock
     - Budget
     - Outside the partition
   * - ``smp_data``, ``smp_valid``
     - in
     - clk_core
     - 2.5 ns
     - a south-strip register, then up to 1.1 mm of TopMetal1 across the
       south row to a north-row copy
   * - ``rec_start``, ``rep_*``, ``cg_*``
     - in
     - clk_core
     - 1.5 ns
     - one register for each partition beside its clock pin
   * - ``psum_data``, ``psum_valid``
     - out
     - clk_core
     - 3.0 ns
     - up to 1.1 mm across the north row and 0.3 mm in the top strip to the
       alignment registers
   * - ``ring_*``
     - in, out
     - clk_cfg
     - 30 ns
     - the neighbouring node across a channel
   * - ``scan_in``, ``scan_out``
     - in, out
     - chain clock
     - 2.0 ns
     - a top flop, or on clk_cfg the next partition's chain

The stream budget is 0.45 ns of clock-to-output, 0.45 ns of wire and 0.7 ns
of skew, with 0.9 ns to spare for the north-row copies. The command and enable
registers sit beside the clock pin, so 0.45 ns of clock-to-output, 0.2 ns of
wire and 0.6 ns of skew fit into 1.5 ns. Each clock gate is clocked near the
partition's clock root, about 1 ns before the mean register, and still has
about 5 ns for its enable. The partial sums leave 0.6 ns of wire, 0.1 ns of
setup and 0.7 ns of skew inside 3.0 ns.

The signed-off partitions of run ``full-pass`` are larger, 1620.48 x
1107.54 um. A stream then runs 1.15 mm from the south strip to its north-row
copy, and a partial sum 1.15 mm across the north row, which adds about 0.02 ns
to each wire. The streams' 0.9 ns to spare and the partial sums' 0.6 ns of wire
both still cover it. Flat timing of that run on sign-off's extraction meets
setup with +0.496 ns.

A ring hop has no register between two nodes, and a node passes the two low
bits of a frame's first byte through logic alone, since it marks the address
check of the second byte on the first one as that leaves. Each side therefore
gets 30 ns, which leaves 37 ns for the path through the node and 67 ns for each
registered side. The real hop is a few nanoseconds, and the top's timing with
the partition's views checks the whole chain of nodes.

The same budgets hold in shift mode, where the 40 ns period meets them easily,
but for the ring, whose sides get 15 ns so that the path through a node still
fits. Both resets are asynchronous and bounded at 2.0 ns from the pin to their
synchronizers, and ``quad_id`` is tied at the top and bounded only to keep its
wires short.

Pulse-interval budget
---------------------

At 5 kHz a pulse interval is 24,000 cycles. The work of one pulse follows
from ``rtl/rxbf_seq.sv``, ``rtl/rxbf_core.sv`` and the partition's pipeline.
Cycles count from the trigger's cycle as 1 to the last update, the way
``PULSE_CYCLES`` counts them. We take the first beat in the trigger's cycle
and the four beats of an instant back to back.

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles
     - Derivation
   * - Record
     - 7,669
     - 512 instants of 15 cycles span 7,680 cycles, and beat 3 of row 511
       arrives in cycle 511 x 15 + 4
   * - Record end
     - 7
     - ``record_done`` two cycles after the last beat, three cycles while the
       partitions take their last beats and close the record gate, one to
       settle and one to open the replay
   * - Window fill
     - 28
     - 4 (``TAPS`` + 1) at 6 taps: ``TAPS`` advances four cycles apart, then
       four cycles to the first command
   * - Replay
     - 8,192
     - 16 beams of 512 rows, one command a cycle
   * - Pipeline tail and last updates
     - 70
     - from the last command to the last write of the engine, below
   * - Total
     - 15,966
     - 8,034 cycles (33%) below 24,000

The replay has no bubble because the window shifts with the advance that
comes with beam 15 of a row, and the next row was fetched before it. The
tail starts before the last command. Beam 0 of the last row leaves the gates
16 cycles after its command (11 in the partition, 2 in the beam sum, 2 in the
demodulator, 1 in the gates), one cycle after the last command. From
that gate end the engine writes its last row 69 cycles later, in the last
phase of its 17th slot, as the next section derives.

A first beat that comes later than the trigger adds its delay to the total
one for one, so the record may start up to 8,034 cycles after the trigger.
The bench measures both figures: ``FIGURE pulse_cycles`` and
``FIGURE replay_cycles`` of ``tb/rxbf_tb.sv`` with ``+test=workload``. They
must stay at or below 24,000 and be exactly 8,192. The workload's first beat
comes two cycles after the trigger, so this derivation gives 15,968 there,
which is what the run prints at 6 taps.

Autocorrelation update schedule
-------------------------------

Each bank is a single-port SRAM, and a pair's update is two reads and two
writes, so ``rxbf_corr`` gives each pair a slot of four cycles. A slot reads
rows 2p and 2p + 1 of its pair in phases 0 and 1 and writes the two rows of
the previous pair in phases 2 and 3. Products are formed in two stages between
the read and the write.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - ``gate_end`` to the first read slot
     - 2
   * - 16 read slots, one a pair
     - 64
   * - write slot of the last pair
     - 4
   * - ``gate_end`` to ``update_done``
     - 70

The last write falls in the last cycle of the write slot, one cycle before
``update_done``. During replay a row takes 16 cycles, so a gate of at least
4 rows ends at least 64 cycles after the gate before it, and the read slots
of two gates follow each other with no gap. A gate end also sets the slot phase, and at
64 cycles it sets the phase that the running slots would have reached.

The gate results wait in a holding bank of 16 entries (zI, zQ) in
``rxbf_gates``. Beam b's result enters entry b in cycle g + b, where g is the
cycle of ``gate_end``, and the engine takes it in cycle g + 1 + 4b. The next
gate writes entry b no earlier than cycle g + 64 + b, which leaves
63 - 3b cycles, at least 18, between the read and the overwrite. A commit with
a gate shorter than 4 rows is refused. A 3-row gate ends 48 cycles after the
gate before it, and the engine would start on it before it had read beams 12
to 15 of the earlier gate.

Result FIFO depth
-----------------

The result FIFO holds 8 words of 66 bits. The readout offers a word at most
every second clk_core cycle, 1.25 words per clk_sys cycle, so while
``res_ready`` stays high the FIFO runs full and the port's rate depends only on
how soon a freed word is written and seen again on the read side. A clk_core
cycle is 0.4 clk_sys cycles. Counted from the clk_sys edge that takes a word
into the output register and frees its place:

.. list-table::
   :header-rows: 1

   * - Step
     - clk_sys cycles, at most
   * - read pointer into the first clk_core synchronizer flop
     - 0.4
   * - second flop, after which the FIFO is no longer full
     - 0.4
   * - the waiting word is written and the write pointer moves
     - 0.4
   * - write pointer into the first clk_sys synchronizer flop
     - 1
   * - second flop, after which the FIFO is no longer empty
     - 1
   * - the output register takes the word
     - 1
   * - round trip
     - 4

The first clk_sys flop samples at the first edge after the write, which comes
at most 1 cycle later; when the write falls in the first 0.2 cycles, the whole
round trip is 3 cycles. In those 4 cycles the output register takes the next 3
words, so 4 words would keep the full 48 MHz rate, and 8 leave 4 words to
spare.

SRAM read timing
----------------

Read data of the kit's macros comes late in the cycle at the slow corner. We
time a read port straight into a capture flop (``sg13g2_dfrbpq_1``) with the
slow-corner Liberty files, 5% OCV on every delay, 0.25 ns setup uncertainty,
a 0.15 ns clock slew and 6 fF on ``A_DOUT`` (``sta -no_init -exit
scripts/sram_read.tcl``).

.. list-table::
   :header-rows: 1

   * - Macro
     - Clock to ``A_DOUT``
     - With OCV
     - Flop setup
     - Margin at 8.333 ns
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 6.44 ns
     - 6.76 ns
     - 0.21 ns
     - 1.11 ns
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 5.17 ns
     - 5.43 ns
     - 0.21 ns
     - 2.45 ns

The margin is before clock skew. The record macros keep 0.41 ns even if the
full 0.7 ns of block skew fell between a macro and its capture flop. A
multiplexer, or an unbuffered wire along the 784 um pin edge, would take most
of that. ``A_DOUT`` therefore goes straight into capture flops placed in the
keep-out band at the pin edge, and those flops load only in the cycle after a
read (the replay's capture gate and the engine's ``read_issued``).

Floorplan
---------

The floorplan scripts compute both outlines from the synthesized netlists, so
the figures follow the netlists. The tables below are those of run
``full-pass``, the signed-off layout. ``python3 scripts/plan_figures.py --run
full-pass`` writes them from both levels' outline reports and final DEFs, and
with ``--signoff`` it first checks that each DEF is the one that the sign-off
run read.

Partition outline
~~~~~~~~~~~~~~~~~

The partition's core holds its synthesized cells, the area its flops gain as
scan flops, and its three record SRAMs at a starting utilization of 53%. The
core is 0.68 times as high as it is wide, from the planned 1.53 x 1.04 mm, and
snapped to whole sites and rows. A margin of two rows (7.56 um) on every side
keeps the die on the tracks of both directions, so the mirrored copies at the
top land their pins on tracks too.

.. generated partition-outline: scripts/plan_figures.py writes this block from
   run full-pass. Edit the script, not the block.

.. list-table:: Partition outline, run ``full-pass``
   :header-rows: 1

   * - Item
     - Value
   * - synthesized cell area
     - 410,684 um2
   * - area added by scan flops
     - 67,626 um2
   * - three SRAMs
     - 450,307 um2
   * - core
     - 1605.12 x 1092.42 um
   * - die
     - 1620.48 x 1107.54 um
   * - starting utilization
     - 52.96% (target 53%)

.. end generated partition-outline

Die and channels
~~~~~~~~~~~~~~~~

The die holds two rows of partitions with the 40 um horizontal channel between
them, a south strip of 20 rows for the stream registers and a north strip of
0.40 mm for the rest of the top's logic, which fills about half of it. Its
width follows from the 1.25:1 aspect: two columns of partitions with a
vertical channel of 40 um between them, and what is left split into the west
and east gaps, where the pass-through pins fan into the horizontal channel.
Soft placement blockages keep the placer out of the channels and gaps but for
the pass-through stages, and a hard one closes the vertical channel above the
north partitions' pins, so that they carry the top's wires and hold only
their own cells, the tree's buffers and repair buffers.

.. generated top-outline: scripts/plan_figures.py writes this block from
   run full-pass. Edit the script, not the block.

.. list-table:: Top outline, run ``full-pass``
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 3434.56 x 2748.06 um (1.250:1)
   * - core
     - 3419.20 x 2732.94 um
   * - partition
     - 1620.48 x 1107.54 um
   * - vertical and horizontal channel
     - 40.00 um each
   * - west and east gaps
     - 69.12 um each
   * - south strip
     - 75.60 um
   * - north strip
     - 402.26 um

.. end generated top-outline

The top's rows hold whole sites and cover 3419.04 um of the core's width,
which sign-off reports as the core width.

.. generated partition-places: scripts/plan_figures.py writes this block from
   run full-pass. Edit the script, not the block.

.. list-table:: Partition places, run ``full-pass``
   :header-rows: 1

   * - Instance
     - Corner
     - Orientation
     - Lower left (um)
   * - ``u_quad0``
     - south-west
     - R0
     - 76.80, 83.16
   * - ``u_quad1``
     - south-east
     - MY
     - 1737.28, 83.16
   * - ``u_quad2``
     - north-west
     - R0
     - 76.80, 1230.70
   * - ``u_quad3``
     - north-east
     - MY
     - 1737.28, 1230.70

.. end generated partition-places

The three pass-through stages stand in regions of 400 x 40 um at the west
end, the middle and the east end of the horizontal channel; the middle one is
split in two halves either side of the crossing of the channels, which the
clock trunk's end and its branches use. The beam sum and the offset unit stand
in regions of the north strip right above the vertical channel's mouth. Each
partition's three gate-enable registers stand beside its core clock pin, at
the edge of the vertical channel.

SRAM placement
~~~~~~~~~~~~~~

The record SRAMs form a column on the partition's west (outer) edge. Their
pins all lie on one long edge, so the lowest (``u_rec0``) is mirrored (MX)
and faces the middle one (``u_rec1``, R0) across a shared pin channel, and
the highest (``u_rec2``, R0) sits in the north-west corner facing down into
the channel below it. Each has a hard keep-out of 6 um on its pin edge and
12 um on the others. The 192 flops that take the read data straight from the
pins stand in two rows along each pin edge, each under its own pin, and the
four regional clock gates stand beside the core clock pin. Placement takes
these cells as fixed and hands them back to legalisation after global
placement.

The two result SRAMs stack at the west end of the north strip, which keeps
the mouth of the vertical channel free: ``u_acc1`` (MX) above the north row
and ``u_acc0`` (R0) against the north edge, their pin edges facing a shared
pin channel that opens east to the logic. They have the same keep-outs.

.. generated sram-places: scripts/plan_figures.py writes this block from
   run full-pass. Edit the script, not the block.

.. list-table:: SRAM places, run ``full-pass``
   :header-rows: 1

   * - Level
     - Instance
     - Orientation
     - Lower left (um)
   * - partition
     - ``u_rec0``
     - MX
     - 7.68, 7.56
   * - partition
     - ``u_rec1``
     - R0
     - 7.68, 455.94
   * - partition
     - ``u_rec2``
     - R0
     - 7.68, 908.64
   * - top
     - ``u_acc0``
     - R0
     - 7.68, 2621.72
   * - top
     - ``u_acc1``
     - MX
     - 7.68, 2351.16

The shared pin channel between facing SRAMs is 257.04 um high in the partition
and 151.78 um in the top.

.. end generated sram-places

Pins
~~~~

.. list-table:: Pin sides
   :header-rows: 1

   * - Level
     - Side
     - Ports
   * - partition
     - south
     - ``smp_*``, over the logic east of the SRAMs
   * - partition
     - north
     - ``psum_*``, further east, so the crossings of the two rows do not meet
   * - partition
     - east
     - everything else, ``clk_core`` in the middle of the edge, the commands
       above it and the gate enables, resets, ring and scan below
   * - top
     - south
     - each ``smp_q*`` bit right below its partition pin, the south and north
       partitions' bits of one index 2.4 um apart; ``pulse_trig`` under the
       vertical channel
   * - top
     - west
     - ``raw_in_*`` at the mouth of the horizontal channel, alternately on
       Metal3 and Metal5 within its 40 um
   * - top
     - east
     - ``raw_out_*`` likewise
   * - top
     - north
     - ``clk_core`` over the vertical channel, with the other clocks, resets,
       ring, scan and ``res_*`` beside it

Power grid
~~~~~~~~~~

.. list-table:: Grid
   :header-rows: 1

   * - Level
     - Layer
     - Shape
   * - partition
     - Metal1
     - rails, 0.44 um
   * - partition
     - Metal5
     - straps over the SRAMs, 2.0 um every 16 um, on their Metal4 supply pins
   * - partition
     - TopMetal1
     - strap pairs, 2.2 um every 75.6 um; these are the supply pins
   * - top
     - Metal1, Metal5
     - as in the partition, in the strips and channels and over the SRAMs
   * - top
     - TopMetal1
     - strap pairs, 2.2 um every 75.6 um, outside the partitions
   * - top
     - TopMetal2
     - strap pairs, 4.0 um every 60 um across the die, joined to the
       partitions' TopMetal1 pins where they cross; these are the supply pins

Between its strap pairs a partition leaves TopMetal1 free for the top's wires
that cross it, and its abstract shows only the straps on that layer.

Scan
~~~~

Flops become scan flops after the floorplan, before the grid. Chains are
stitched by location after a first global placement: a clock's flops are cut
into as many slices from west to east as it has chains, and each slice is
walked in bands from south to north. No chain mixes clocks, and no chain,
nor the top flops ahead of a partition, ends on a synchronizer's first or
second stage or on a flop that drives a partition's pin, whose crossing
stays unbuffered. Scan enable reaches the flops through a buffer tree of
fanout eight.

At the top, chains 0 to 3 each pass through the three ``clk_core`` chains of
one partition, and chain 5 through the ``clk_cfg`` chains of all four. The RTL
joins the partition pins to each other and to the scan pins, and the stitch
puts the top's flops in between. The scan pins stand on the north edge above
the vertical channel, 1.2 mm from the north row's scan pins and 2.3 mm from
the south row's, so we let every such chain begin and end in the top. The
west half of its slice is walked from north to south up to the first
partition pin, and the east half from south to north after the last one.
Both walks meet the partitions from the south strip, 0.4 mm below the south
row's pins and 1.6 mm below the north row's, so two chains take the longer
hop whatever the pairing. The middle slices (chains 1 and 2), which lie beside
the vertical channel, take the south partitions, and the outer slices take the
north ones on their own side of the channel. Chain 5 runs down the channel's west side and up its
east side, through ``u_quad2``, ``u_quad0``, ``u_quad1`` and ``u_quad3``.
Chain 4 stays in the top.

.. list-table:: Scan chains
   :header-rows: 1

   * - Level
     - Chains
     - Clock
     - Segments
     - Flops each
   * - partition
     - 0 to 2
     - clk_core
     - own flops
     - 1,485 to 1,486
   * - partition
     - 3
     - clk_cfg
     - own flops
     - 211
   * - top
     - 0 to 3
     - clk_core
     - 1,411 or 1,412 top flops, split in halves around one partition's chains 0 to 2
     - 5,868 to 5,869
   * - top
     - 4
     - clk_sys
     - top flops
     - 98
   * - top
     - 5
     - clk_cfg
     - 537 top flops, split in halves around chain 3 of every partition
     - 1,381

Channel track use
-----------------

The channels between partitions are at most 40 um wide. The top routes Metal2
to TopMetal1 and keeps TopMetal2 for its grid, so the tracks along each channel
come from the technology LEF's pitches.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Pitch
     - Tracks in 40 um
   * - Metal2, Metal4
     - vertical
     - 0.48 um
     - 83 each
   * - Metal3, Metal5
     - horizontal
     - 0.42 um
     - 95 each
   * - TopMetal1
     - vertical
     - 2.28 um
     - 17

The pitches are those of the flow's platform LEF, which the layout reads. The
kit's own LEF gives TopMetal1 a pitch of 3.28 um, which would leave 12 tracks.
The horizontal channel has 190 tracks along it and the vertical channel 183.
We plan for 70% of them, the share left after the router's layer adjustment
of 0.3, which gives 133 and 128.

.. list-table::
   :header-rows: 1

   * - Channel
     - Along it
     - Wires
   * - horizontal
     - 96-bit pass-through and its valid, between the three stages
     - 97
   * - horizontal
     - clock branches from the trunk's end to the west and east stages, at
       three tracks each for spacing
     - 6
   * - horizontal
     - landing jogs of the crossing streams or partial sums
     - about 5
   * - horizontal
     - worst section
     - 108 of 133
   * - vertical
     - replay command broadcast (``rec_start``, ``rep_start``,
       ``rep_advance``, ``rep_valid``, ``rep_sx``, ``rep_sy``, the four
       ``rep_offset`` and the three enable inputs)
     - 47
   * - vertical
     - ring hops, at most three side by side
     - 27
   * - vertical
     - clk_core trunk, the branch back to the top strip and the two north
       partition branches, at three tracks each
     - 12
   * - vertical
     - clk_cfg, resets, ``test_mode``, ``scan_en`` and the scan hops
     - 23
   * - vertical
     - worst section, beside the north row
     - 109 of 128

The crossings take vertical tracks across the horizontal channel, of which
its 3.42 mm length has several thousand. The streams of the north row
(2 x 49 wires) and the partial sums of the south row (2 x 28 wires) cross the
other row on TopMetal1. A partition's TopMetal1 strap pairs repeat every
75.6 um and leave 27 or 28 tracks between pairs. In run ``full-pass`` that
makes 581 free tracks across the partition, counted from its abstract's
straps and the TopMetal1 tracks. We planned for at most 49 crossing wires over
any one partition. In the top's final DEF of that run the south partitions
carry the 49 stream wires and one or two other nets, on up to 73 tracks
(``u_quad1``), since a wire can change tracks on its way. The north
partitions carry 33 and 36 nets on 44 and 52 tracks.

Clock insertion and skew budget
-------------------------------

The clk_core tree is a trunk from the pin to a point between the four
partition clock pins. Every branch starts at the trunk's end: equal branches
to the partitions, and the branches to the top's flops, the top SRAMs and the
pass-through stages. The whole trunk is then common to every pair of sinks.
Insertion is at most 5.0 ns from the pin to every flop and SRAM.

.. list-table:: Insertion (estimate)
   :header-rows: 1

   * - Segment
     - Delay
     - Common to every pair
   * - pin to the trunk's end
     - 0.8 ns
     - yes
   * - trunk's end to a partition clock pin
     - 0.4 ns
     - no
   * - partition pin to a flop, through a regional gate
     - 2.5 ns
     - no
   * - insertion
     - 3.7 ns
     -

The trunk runs about 1.5 mm from the north pin through the top strip and the
north row, and a branch about 0.6 mm to the middle of a partition's east
edge. At about 0.4 ns per buffered millimetre of TopMetal1, as in the
partition budgets, with an input buffer on the trunk and one on each branch,
they take 0.8 ns and 0.4 ns. Inside a partition the regional gate and five
buffer stages above its clusters of eight flops take about 2.5 ns.

Skew is at most 0.7 ns over the block at the slow corner with OCV. With 5%
derating the uncommon 2.9 ns cost 0.05 x 2 x 2.9 = 0.29 ns, so the limit is
split as follows.

.. list-table::
   :header-rows: 1

   * - Share
     - Budget
     - Held by
   * - OCV on the uncommon paths
     - 0.30 ns
     - every branch starting at the trunk's end
   * - inside a partition
     - 0.20 ns
     - the partition's tree built with a skew bound
   * - between partition roots
     - 0.10 ns
     - equal branches from the trunk's end
   * - the top's leaves
     - 0.10 ns
     - top branches balanced to the partitions' leaves
   * - total
     - 0.70 ns
     -

The regional gate enables (``quad_cg_*``) are registered at the top, one
register for each partition and gate beside its clock pin, and reach the gate
in the next cycle through at most three cells. The register is a top leaf and
is clocked at about 3.7 ns, while the gate sits at the partition's root and is
clocked at about 1.5 ns. The enable therefore loses 2.2 ns of the period and
keeps about 8.333 - 2.2 - 0.25 - 0.45 = 5.4 ns for its wire, its three cells
and the gate's setup, against about 1.2 ns that they take.

``scripts/clock_report.py`` measures these figures on the registers' clock
pins at the slow corner with 5% OCV (``make clock-report`` and
``make clock-report-quad``). Skew is the latest late arrival less the earliest
early arrival, less the OCV on the clock path that every sink shares. That
path runs from the pin to the first net that branches, which at the top is
the trunk's end, so OCV is counted on the uncommon paths only, as the budget
above splits it. The root spread is judged the same way.

The partition's tree leaves its SRAMs out and hangs each of them on the root
afterwards, through a buffer beside its clock pin and delay cells ahead of
that buffer, until the SRAM is clocked with the mean of the partition's flops.
The delay is chosen once the tree's long nets are buffered, since before that
the tree's arrivals read about 0.5 ns late. An earlier tree clocked the SRAMs
about 0.8 ns ahead of the flops, which alone broke the block skew; the read
into the capture flops keeps +0.736 ns of setup slack at the same clock on
sign-off's extraction (run ``full-pass``).

The top's tree is built in three steps, and the last one runs after detailed
routing.

- The tree step (``tree_top_prepare.tcl``, ``tree_top_done.tcl``) lays the
  trunk and the branches. A gate that clocks registers and later gates, as the
  replay gate does with 742 registers beside 37 later gates, gets its
  registers split into groups of at most 350 um a side, each on a buffer and a
  tree of its own at its centre. On one buffer those registers had a tree
  seven levels deep, about 0.55 ns slower than every other branch, and the
  balance held every branch to it. Where the tree builder leaves more than
  eight leaf buffers on a group's buffer, they are split under buffers of
  their own.
- In the same step each branch is delayed to the latest, by the middle of its
  leaves' spread. A partition's middle is its pin's arrival plus the mean of
  the minimum and maximum clock-tree paths of its slow view.
- After detailed routing, stage ``6_0_clock_eco`` (``clock_eco_top.tcl``)
  times the top on its extracted wires. Every branch, later gate and register
  group more than 25 ps off the aim has delay cells taken out or added ahead
  of its chain, with ECO routing after each round, in up to six rounds. It then
  repairs hold on the extracted wires with a 0.03 ns margin (see Cell
  library and repair margins), as the last repair of the layout, so that no
  clock moves after it. Delay cells
  balanced at the slow corner run faster at the fast corner than the buffers
  of another branch, and the scan paths between such branches are the ones
  that this repair serves. The final report and the GDS follow.

Runs ``clock-first``, ``clock-second`` and ``clock-routed`` are recorded in
``runs/``, ``full-pass`` gives the figures before these changes and
``closure`` after them, on the flow's single RC and on sign-off's extraction,
whose slow corner takes the maximum RC. Run ``release-1.0`` has the layout of
``closure`` byte for byte; its figures come from the same check reading
sign-off's Liberty, where the earlier runs read the kit's newer revision of
the cell library:

.. list-table:: Measured, runs ``full-pass``, ``closure`` and ``release-1.0``
   :header-rows: 1

   * - Figure
     - Limit
     - Partition, sign-off RC
     - Top, ``full-pass``, sign-off RC
     - Top, ``closure``, sign-off RC
     - Top, ``release-1.0``, sign-off RC and Liberty
   * - insertion
     - 5.0 ns
     - 1.793 ns (1.726 ns in ``release-1.0``)
     - 4.270 ns
     - 3.964 ns
     - 3.883 ns
   * - skew, flops and SRAMs
     - 0.7 ns
     - 0.468 ns (0.355 ns in ``release-1.0``)
     - **0.729 ns**
     - 0.694 ns
     - 0.552 ns
   * - late arrivals alone
     - 0.20 ns inside a partition
     - 0.244 ns (0.210 ns in ``release-1.0``)
     - 0.330 ns
     - 0.326 ns
     - 0.280 ns
   * - spread of the partition roots
     - 0.25 ns
     -
     - 0.204 ns
     - 0.192 ns
     - 0.170 ns

The partition did not change between the runs. In ``closure`` the skew ran
from the partitions' record registers, latest at 3.964 ns, to the replay
gate's registers at the top, earliest at 3.185 ns; in ``release-1.0`` from
the same record registers at 3.883 ns to the same top registers at 3.259 ns.
On the kit's library, sign-off's extraction put the partitions' leaves about
0.06 ns later against the top's than the flow's wires and the partition's
views did, so that 6 ps of margin was left; on sign-off's Liberty the margin
is 148 ps. Rebalancing on wires scaled to sign-off's corners, with or without
views written on scaled wires, moved the partitions later still (0.764 and
0.749 ns on the kit's library). ``runs/closure.rst`` gives the trials.

Idle-energy budget
------------------

Idle is a pulse interval that is recorded but not replayed, and full load is
a replayed one. Standard-cell idle power must stay at or below 16% of full
load.

``python3 scripts/idle_power.py`` measures the ratio. It runs the workload on
the routed netlists of the top and the partition with zero-delay cell models,
with its triggers 24,000 ``clk_core`` cycles apart, and reads the activity of
two windows of whole pulse intervals into the power analysis at the slow
corner, where the limit applies, and at the typical corner beside it. The
full window holds six intervals whose pulses are all recorded and replayed,
and the idle window two intervals whose pulses are recorded and not
replayed. With ``--groups`` the script also splits each window by groups of
instances.

The top's registers that hold still between pulses stand behind clock gates
of their own, which close in an idle interval once the record has ended:

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers behind it
     - Open
   * - ``rxbf_seq.u_seq_gate``
     - the sequencer's state, counts, ensemble figures and partition gate
       enables, but the pulse-length count and the header copy
     - outside IDLE and RECORD, and on a trigger, the record's end and the
       events that change one of them
   * - ``rxbf_readout.u_readout_gate``
     - the frame sequence, the frame count and the header fields but the
       gated copy
     - while a bank is full or a frame is on its way, and on a header, a
       frame formed or a frame taken
   * - ``rxbf_south.u_window_gate``
     - the four record windows and beat counts
     - on a trigger taken or a beat passed
   * - ``u_status_sync.u_held_gate``
     - the status snapshot's held copy
     - in the cycle that loads it

``make gate-proofs`` proves that each of the first three enables holds
every register behind it in every state, so the gated design equals the
ungated one cycle for cycle.

In run ``record-1.5`` (``doc/power_report.rst``) the idle window takes
6.179 mW and the full window 40.763 mW at the slow corner, a ratio of 15.2%,
and 15.9% at typical. Before the gates (run ``power-preview``, the same
windows) they took 7.787 and 42.415 mW, 18.4%: the north strip's idle power
fell from 3.271 to 2.033 mW and the south strip's from 1.122 to 0.944 mW.
The clock trees still draw 4.0 mW of the idle power: 1.6 mW in the buffer
chains and delay cells ahead of the top's gates, which run in every cycle,
0.9 mW in the partitions, and the rest in the trunk, the branch heads and the
free taps. Placing each top gate at the head of its branch, so that its
buffers stop with it, would save most of the first part.

Earlier figures came from windows of the earliest trigger spacing at the
typical corner. On the synthesized netlists of commit 4493b41 (``make
synth-quad synth-top``, 6 taps) the idle window took 4.66 mW and the full
window 40.25 mW, a ratio of 11.6% (``runs/idle-power.rst``).

.. list-table:: Standard-cell power by group at 4493b41
   :header-rows: 1

   * - Group
     - Idle (mW)
     - Full (mW)
   * - sequencer, offsets, search and readout
     - 1.541
     - 1.912
   * - partition configuration, ring node and resets (four)
     - 1.086
     - 1.085
   * - top ring node, staging and status
     - 0.950
     - 0.947
   * - top south strip
     - 0.480
     - 1.110
   * - result FIFO
     - 0.393
     - 0.399
   * - pass-through
     - 0.095
     - 1.266
   * - partition record path (four)
     - 0.046
     - 0.350
   * - gates, autocorrelation and replay gate
     - 0.020
     - 1.202
   * - top reset synchronizers
     - 0.019
     - 0.020
   * - partition replay datapath and window (four)
     - 0.015
     - 20.548
   * - partition cells without a unit's name (four)
     - 0.010
     - 9.179
   * - top cells without a unit's name
     - 0.003
     - 1.001
   * - beam sum and demodulation
     - 0.000
     - 1.233
   * - total
     - 4.657
     - 40.250

The analysis charges a flop whose clock runs about 6.5 uW at 120 MHz even
when it holds, 54 fJ a cycle, so almost all of the idle power lies in flops on
clocks that run every cycle: the sequencer's state and counters, the status
snapshot (0.66 mW of the top ring node's group), the partitions' ring nodes
and ``CLAMPS`` synchronizers, and the FIFO's pointers and output register.
Those netlists had no clock tree yet. The sequencer's, the readout's and the
south strip's registers and the status snapshot have since gone behind gates
of their own (above).

At least 85% of a partition's flops sit behind a regional gate.
``python3 scripts/gated_flops.py`` traces each flop's clock pin through
buffers and gating cells to the record, replay and apply gates. On the
partition's synthesized netlist (``make synth-quad`` on commit 4493b41, at 6
taps) it gives:

.. list-table::
   :header-rows: 1

   * - Clock
     - Flops
     - Behind a regional gate
     - Share
   * - clk_core
     - 4,453
     - 4,301
     - 96.6%
   * - clk_cfg
     - 206
     - 0
     - 0%
   * - total
     - 4,659
     - 4,301
     - 92.3%

The record gate holds 205 flops, the replay gate 3,968 and the apply gate
128. Outside them are the 128 staging registers behind the commit's own gate,
the ring node on clk_cfg and 24 synchronizer and status flops. The
partition's final netlist of run ``full-pass``, scan flops and clock tree
included, gives the same counts.

Cell library and repair margins
-------------------------------

Synthesis, placement, routing, the hand-off Liberty and sign-off all read
the platform's copy of the kit's views, cell library revision 0.1.3. The
kit's ``libs.ref`` holds revision 0.1.4, whose delays differ. Sign-off's
Liberty is given, so the flow follows it, and a netlist is never sized on one
model and signed off on the other.

The SDC carries the specification's hold uncertainty of 50 ps, and sign-off
adds 5% OCV. A hold repair margin only has to cover what a stage's wires
miss against sign-off's extraction, so the margins fall as the wires become
real:

.. list-table:: Hold repair margins
   :header-rows: 1

   * - Stage
     - Margin
     - Wires
   * - clock tree (``tree_done.tcl``, ``tree_top_done.tcl``)
     - 0.05 ns
     - placement estimate
   * - global route
     - ends that miss only
     - global route estimate
   * - routed repair (``route_eco.tcl``, ``clock_eco_top.tcl``)
     - 0.03 ns
     - extracted

Each repair mends only ends that miss its margin. Release 1.0 took 0.1 ns at
every stage and let the repair pad ends that met it narrowly, which cost
1,401 hold cells in each partition and 6,090 at the top.

Most hold cells left in a partition sit before the SRAMs' data pins, which
need 0.25 to 0.34 ns of hold at the fast corner for sharp edges. The SRAMs
are therefore clocked 0.1 ns ahead of the mean of the partition's flops
(``SRAM_CLOCK_LEAD``), which also gives their reads the same time more. Their
inputs' setup, from the address on, has several nanoseconds to spare, and
the lead stays within the partition's share of the block skew.

Tie cells and clock clusters
----------------------------

IHP's flops all have a reset pin, so each register without a functional
reset ties its ``RESET_B`` high, about 4,300 pins in a partition and 1,200 at
the top. After global placement the tied pins of each region are taken in
40 um bands, and every run of up to eight pins within 100 um shares one tie
cell. Eight is the kit's fanout limit, so a level needs at least one tie cell
for every eight tied pins.

The clock trees' leaf clusters may span 100 um. At 60 um most leaf buffers
of a partition drove four or five registers. At 100 um they fill towards the
fanout limit of eight, with fewer levels and a shorter insertion.

IR drop split
-------------

Static IR drop is at most 3% per rail. A partition's cells see the drop of
the top's TopMetal2 grid to the partition's TopMetal1 pins plus the drop of
the partition's own grid from those pins, so the two add. Each level is held
to 1.5% (``ir_drop_pct`` in both limits files), which keeps their sum within
3%. In run ``full-pass`` sign-off measured 0.037% in the partition and 0.114%
at the top.

Delivered source
----------------

``rtl/`` is the delivered source of release 1.5: ``make`` synthesizes both
levels from it and lays them out from RTL to GDS, the saturation count
included. An RTL change needs a reason from a report, a review finding or a
failing test. It is laid out again at every level that it reaches, and
sign-off runs again at every level.

Release 1.2 ECO
---------------

Release 1.2 added the saturation count to the routed top of release 1.1
and left the partition as it was. At its commit (a155616, release 1.2.1)
the RTL, bench and scripts of release 1.1 stood unchanged, so that make
rebuilt release 1.1's layouts byte for byte. The ECO's scripts stay in the
tree, outside the build, and run at that commit. The change was made in
these steps, each a make target:

- ``eco-sources`` applies the patches in ``eco/`` (RTL, reference model,
  testbench and model tests) to a copy of the sources in ``build/eco/src``,
  where the patched model writes the bench's expected frames again.
  ``eco-synth`` synthesizes the patched top as release 1.1's was. Synthesis
  is deterministic: the unpatched copy gives release 1.1's netlist byte for
  byte.
- ``eco-start`` requires the final DEF of the rebuilt top to be that of run
  ``release-1.1`` (SHA-256 7ed98c5b...661e).
- ``layout-eco`` runs ``scripts/eco_patch.py`` and
  ``flow/scripts/eco_patch.tcl``, then the flow's final report and GDS for
  the ``saturation`` variant, then repair rounds on sign-off's parasitics
  (``flow/scripts/eco_signoff_repair.tcl``). It needs the partition's whole
  sign-off run and its views with reset arcs, which ``make signoff`` makes
  first.

No tool computes a functional patch, so ``eco_patch.py`` finds it. It pairs
the registers, ports and macro pins of the two netlists by name, and then
pairs every net of the patched netlist with a net of release 1.1's that
gives the same values over 4,096 random patterns of those leaves. Matching
gate by gate would not serve: synthesis rebuilt unrelated logic, and 4,260
register inputs differed in structure. What is left unpaired is the patch:
34 new registers, 88 changed inputs (``u_res_fifo.g_word[*].word[10:0]``)
and 110 gates, which tap 64 existing nets. The patterns are evidence, not a
proof; sign-off's equivalence checks are the proof, and ``eco_patch.py
--layout`` compares the final netlist with the patched one register by
register.

The ECO script then changes the routed database:

- Fillers are removed. New cells are placed at the centroid of what they
  connect and legalized with every other cell locked, so no start cell
  moves.
- A new load joins the nearest net of its source's buffer tree that has room
  under the fanout limit of eight, or a new buffer where none has.
- Each new flop is a scan flop on the nearest ungated ``clk_core`` leaf with
  room, at most three new flops a leaf. Six on one leaf raised its clock
  slew to 152 ps at the typical corner, over the 150 ps limit. A leaf takes
  none if its driver is weaker than drive strength 4 or if its registers
  launch a path with under 1 ns of setup slack. Without that rule three new
  flops went on a leaf driven by an ``sg13g2_inv_2`` that launches the
  block's worst register path, and that path lost 0.2 ns. With it, 71 of
  the 78 ungated leaves qualify, and the new flops sit up to 390 um of wire
  from their leaf drivers.
- Each new flop joins the chain of the nearest top flop: 33 go into chain 0
  and one into chain 1.
- The logic that held header bits 10:0 at zero is removed, with the buffers
  behind it.
- Only the nets whose pins changed lose their wires before the incremental
  global and detailed route. Hold is repaired on the ECO's own ends with
  delay cells, and the fillers go back.

The flow's extraction gives hold about 29 ps better than sign-off's at the
fast corner. On the same netlist, SDC, derates and uncertainty, only the
parasitics differ: the sign-off files have a median 5.6 times the
resistance of the flow's, which slows the capture clock of the worst hold
path most. The ECO's repair therefore ends on sign-off's parasitics. After
the ECO stage, ``make`` has sign-off's parasitics check extract the ECO'd
top (``--only parasitics``), and ``eco_signoff_repair.tcl`` reads those
files at the slow and fast corners and judges the ECO's own ends, which are
the new flops' data pins, the changed pins and the data and scan pins of
every flop on a leaf that took a new flop. An end under the 0.03 ns margin
gets a delay cell and its nets are routed again, and the round repeats on a
new extraction, up to three rounds. Setup on those ends is checked and
stops the flow if missed. In release 1.2.1 the first round found the ends at
+0.031 ns of hold and +1.673 ns of setup, so it added nothing, and the
whole top read +0.015 ns of hold, as sign-off reads it. A trial with a
0.06 ns margin added 21 delay cells and routed 42 nets again.

Its sign-off configuration, ``signoff/rxbf_saturation.toml``, includes the
locked limits of the top unchanged. Its ``[frozen]`` table on release 1.1's
routed DEF keeps ports, pins, pin order, outline, placement and the clock
tree. It lists the 23 removed cells and the 34 new clock sinks as
exceptions. Its goals bound the change from the patch's synthesized
difference, written before the first ECO run: no cell moved, at most 300
cells added, 40 removed and 400 nets rerouted.

Reset arcs
~~~~~~~~~~

The partition's Liberty views put the partition's own clock insertion delay
inside the recovery arcs of ``rst_core_n`` and ``rst_cfg_n``, because the
model refers every check to the clock pin. The top bounds the raw resets by
a ``set_max_delay`` that ignores clock latency, so timed with the view the
path into ``u_quad0/rst_core_n`` showed 1.29 ns more slack than flat timing
(+0.127 ns). The ECO'd top reads views whose reset arcs add that delay back
(``layout-quad-reset-views``, from sign-off's parasitics). The top's own
views carry the same correction, and the views check compares the reset
inputs with flat timing too. Release 1.1's views are unchanged.

Open item: reset distribution
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The raw ``rst_core_n`` reaches the partitions through a chain of 34 repair
buffers, 5.41 ns of its 6 ns bound. That chain is what repair left, not a
designed structure, and the frozen database keeps it in release 1.2. For the
next layout release we propose a reset tree of its own: one buffer at the
port in the south strip, a trunk up the vertical channel on Metal5, and one
buffer at each pair of partition reset pins, placed before global placement
and kept from repair, with the 6 ns bound then budgeted as about 2 ns of
trunk and 2 ns inside each partition.
