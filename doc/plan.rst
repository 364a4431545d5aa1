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
tiles (0, 0), (4, 0), (0, 4), (4, 4), in that order, starting with the first
after reset. The new position applies from the next ensemble. A skipped
ensemble moves nothing.

The header's best beam and its below-threshold bit are formed for every
accumulated ensemble, from that ensemble's ``SCORE_MASK`` and threshold,
whether or not ``CTRL.search`` is set. The sweep order advances only on a
sweep, so a recenter between two sweeps leaves it where it was. The move
starts from the set of the ensemble just finished, which the header shows.
``SEARCH`` gives the position for the next ensemble, the last best beam, and
the sweep bit when the last search swept.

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
only in ``DROPPED``. The skipped count covers the ensembles skipped since
the previous frame was formed.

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
     - the neighbouring chain segment at the top

The stream budget is 0.45 ns of clock-to-output, 0.45 ns of wire and 0.7 ns
of skew, with 0.9 ns to spare for the north-row copies. The command and enable
registers sit beside the clock pin, so 0.45 ns of clock-to-output, 0.2 ns of
wire and 0.6 ns of skew fit into 1.5 ns. Each clock gate is clocked near the
partition's clock root, about 1 ns before the mean register, and still has
about 5 ns for its enable. The partial sums leave 0.6 ns of wire, 0.1 ns of
setup and 0.7 ns of skew inside 3.0 ns.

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
