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
clamped to d = TAPS - 2 and f = 7, and the clamp is counted in ``CLAMPS``.

With the default table no delay is clamped for any set position or
quadrant. The model's sweep asserts this for every TAPS from 6 to 10.

.. list-table:: Default steering grid
   :header-rows: 1

   * - TAPS
     - Edge
     - Slopes
   * - 6
     - 17 degrees
     - -37, -27, -16, -5, 5, 16, 27, 37
   * - 7
     - 23 degrees
     - -50, -36, -21, -7, 7, 21, 36, 50
   * - 8 to 10
     - 25 degrees
     - -54, -39, -23, -8, 8, 23, 39, 54

The slopes are 128 sin(a) rounded, for K = 2.0 samples per pitch (0.385 mm
at 8 MSPS and 1540 m/s), with a uniform in sine from minus to plus the edge.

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
accepted pulse. With at most 16 pulses, |p0|, |p1r| and |p1i| stay below
2^26 + 1, so R0 and each half of R1 stay within 32 bits and need no
saturation.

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

Ensembles and configuration
---------------------------

An ensemble is ``ENS_LEN`` accepted and replayed pulses. A committed
configuration is applied at the first pulse of the next ensemble; with
``CTRL.load_set`` set, the set then moves to ``SET_POS``.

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
     - 55 ns
     - the next node's register across a channel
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

A ring hop runs from one partition's register to the next one's with no
register between them, so the output budget of the sender and the input budget
of the receiver must add up to the period and the wire between the pins. Two
budgets of 55 ns leave 10 ns for that wire and about 40 ns inside each
partition.

The same budgets hold in shift mode, where the 40 ns period meets them easily.
Both resets are asynchronous and bounded at 2.0 ns from the pin to their
synchronizers, and ``quad_id`` is tied at the top and bounded only to keep its
wires short.
