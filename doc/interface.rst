Interface of TAMBAQUI-RXBF
==========================

TAMBAQUI-RXBF records the echoes of an 8x8 transducer array after each pulse,
forms 16 receive beams from the record, and hands the lag-zero and lag-one
autocorrelation of each beam and range gate to the processor once per pulse
ensemble. This note gives what is seen at the ports and in the registers of
both levels, fully enough to verify the block from. The arithmetic is in
``plan.rst``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - ``clk_core``
     - 8.333 ns (120 MHz)
     - streams, record, replay, beam sums, autocorrelation, pass-through
   * - ``clk_sys``
     - 20.833 ns (48 MHz)
     - result port
   * - ``clk_cfg``
     - 100 ns (10 MHz)
     - register ring

The three clocks are asynchronous to each other. In scan shift all three run
at 40 ns.

Each clock has its own active-low reset (``rst_core_n``, ``rst_sys_n``,
``rst_cfg_n``). A reset is asserted asynchronously and released through a
two-stage synchronizer in each level that uses it.

``test_mode`` is for scan. With it high the reset synchronizers are bypassed
and the reset pins act directly. It also opens every clock gate, so with it high only
the scan chains and the reset bypass are specified at the ports.

Top ports (``rxbf``)
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Edge
     - Function
   * - ``smp_q0_data[47:0]`` .. ``smp_q3_data[47:0]``
     - in
     - clk_core
     - south
     - one beat of quadrant k's stream: four 12-bit two's-complement samples
   * - ``smp_q0_valid`` .. ``smp_q3_valid``
     - in
     - clk_core
     - south
     - the beat on ``smp_qk_data`` is valid
   * - ``pulse_trig``
     - in
     - clk_core
     - south
     - a pulse was fired; high for one cycle
   * - ``raw_in_data[95:0]``, ``raw_in_valid``
     - in
     - clk_core
     - west
     - pass-through input
   * - ``raw_out_data[95:0]``, ``raw_out_valid``
     - out
     - clk_core
     - east
     - pass-through output, exactly three cycles after the input
   * - ``res_data[63:0]``
     - out
     - clk_sys
     - north
     - result word
   * - ``res_first``
     - out
     - clk_sys
     - north
     - the word on ``res_data`` is the header of a frame
   * - ``res_valid``
     - out
     - clk_sys
     - north
     - a word is offered
   * - ``res_ready``
     - in
     - clk_sys
     - north
     - the word is taken in every cycle with ``res_valid`` and ``res_ready`` high
   * - ``ring_in_data[7:0]``, ``ring_in_valid``
     - in
     - clk_cfg
     - north
     - register ring input
   * - ``ring_out_data[7:0]``, ``ring_out_valid``
     - out
     - clk_cfg
     - north
     - register ring output
   * - ``clk_core``, ``clk_sys``, ``clk_cfg``
     - in
     -
     - north
     - clocks
   * - ``rst_core_n``, ``rst_sys_n``, ``rst_cfg_n``
     - in
     -
     - north
     - resets, active low
   * - ``scan_en``, ``test_mode``
     - in
     -
     - north
     - scan shift enable, test mode
   * - ``scan_in[5:0]``, ``scan_out[5:0]``
     - in, out
     -
     - north
     - scan chains 0 to 3 on ``clk_core``, 4 on ``clk_sys``, 5 on ``clk_cfg``

Sample streams
~~~~~~~~~~~~~~

Element (c, r) of the array sits in column c and row r, both 0 to 7, with
column 0 at the west and row 0 at the south. Quadrant 0 holds columns 0 to 3
and rows 0 to 3, quadrant 1 columns 4 to 7 and rows 0 to 3, quadrant 2
columns 0 to 3 and rows 4 to 7, quadrant 3 columns 4 to 7 and rows 4 to 7.
Inside a quadrant, local channel j = 4 lr + lc, where lc and lr are the column
and row within the quadrant.

Stream k carries quadrant k. Every sample instant brings four beats, one per
local row: beat b holds local channels 4b to 4b+3, with channel 4b+i in bits
``[12i+11:12i]``. Beats of one instant need not be adjacent, but the four
streams carry their beats in the same cycles, and an instant takes at least
four cycles. Instants may follow each other with no gap, so a beat may come in
every cycle.

Pulse and record
~~~~~~~~~~~~~~~~

A pulse is accepted when ``pulse_trig`` is high and the block is idle. A
trigger sampled at the first or second rising edge of ``clk_core`` after the
release of ``rst_core_n`` is ignored and not counted, and one at the third is
accepted. The first beat of the pulse's record may arrive in the trigger's own
cycle or in any later cycle. The first 2,048 valid beats of each stream from
then on are record rows 0 to 511. Beats outside a record are ignored.

A record waits for its beats without a time limit. Until every stream has
delivered its 2,048th beat the block is busy and drops every trigger, and only
``rst_core_n`` ends the record.

The block is idle again after the last autocorrelation update of the pulse.
The status register ``PULSE_CYCLES`` gives N, the number of cycles from the
trigger's cycle (counted as 1) to that update. A trigger in cycle c0 + N or
later, where c0 is the accepted trigger's cycle, is accepted; one in an
earlier cycle is dropped. A dropped trigger is counted in ``DROPPED`` and
never disturbs the pulse in progress, but the next accepted pulse forms no
lag-one product (see below).

With ``CTRL.replay`` low a pulse is recorded and not replayed. Such a pulse
does not count towards an ensemble and, like a dropped trigger, breaks the
lag-one sequence.

A pulse without replay has no update, so it ends with its record, five
cycles after the cycle in which the last stream delivers its 2,048th valid
beat. A replayed pulse whose last gate ends before row 511 ends with its
replay instead, 13 cycles after its last beam sample, when that comes after
its last update. ``PULSE_CYCLES`` counts to the end of every accepted pulse in
this sense, so the rule above holds for every pulse.

Result port
~~~~~~~~~~~

At the end of each accumulated ensemble the block sends one frame of 257
words. Word 0 is the header, with ``res_first`` high. Words 1 to 256 are the
rows of the autocorrelation memory in address order: word 2p+1 is row 2p and
word 2p+2 is row 2p+1 of pair p = 16 g + b (gate g, beam b).

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 63:48
     - frame number, from 0 after ``rst_core_n``, wrapping
   * - 47:40
     - ensembles skipped between the previous accumulated ensemble and this
       one, saturating at 255
   * - 39:32
     - triggers dropped during this ensemble, saturating at 255
   * - 31:27
     - lag-one products in each pair (pulses of the ensemble that formed one)
   * - 26:22
     - pulses accumulated
   * - 21:19
     - set column of this ensemble
   * - 18:16
     - set row of this ensemble
   * - 15:12
     - best beam by score
   * - 11
     - the best score was below the threshold
   * - 10:0
     - saturated gate results of this ensemble, saturating at 2,047 (zero in
       release 1.1)

.. list-table:: Pair words
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - row 2p
     - 63:32
     - R0, unsigned
   * - row 2p
     - 31:16
     - I of the last pulse's gate result (z_prev for the next pulse)
   * - row 2p
     - 15:0
     - Q of the same
   * - row 2p+1
     - 63:32
     - real part of R1, signed
   * - row 2p+1
     - 31:0
     - imaginary part of R1, signed

A gate result (zI, zQ) is saturated when the gate sum of I or the gate sum
of Q, or both, shifted right by ``GATE_SHIFT``, lies outside -32,768 to
32,767, so that the stored value was clamped. Each pulse of an accumulated ensemble gives 128 results, one a
beam and gate, and the header's count covers every result of the ensemble's
pulses, one count a result whatever the number of its clamped parts. An
ensemble of 16 pulses has 2,048 results, so the field reads 2,047 when all of
them saturate, and 2,047 therefore means 2,047 or more. A frame whose
ensemble saturated nothing reads 0, as in release 1.1. The count is taken with
the ``GATE_SHIFT`` that the ensemble ran with, which is the one applied at its
first pulse.

The count is fixed when the ensemble's last pulse ends. If that pulse's last
autocorrelation update falls in cycle c0 + N - 1, the count enters the bank's
header at the clk_core edge that ends cycle c0 + N. A trigger in that same
cycle c0 + N, the earliest that is accepted, starts the next ensemble, whose
count clears at the edge that ends cycle c0 + N + 2. The frame is formed
later, once the beam search has run, and takes the fixed count.

Words leave in order. ``res_valid`` stays high until the word is taken, and
neither data nor ``res_first`` change while it waits. Frames follow each
other with no gap needed.

A frame is formed 134 cycles after the last update of its ensemble, once the
beam search has read the bank's R0 rows, and ``FRAMES`` counts frames formed.
The core starts to send a frame only after the last word of the previous one
has been taken, so the result FIFO never holds words of two frames.

Two memory banks hold the autocorrelation, one accumulating while the other
is read out. A bank is freed when the last word of its frame has been taken.
An ensemble whose first pulse finds no free bank is not accumulated and
forms no frame. It is counted in ``SKIPPED`` and in the header of the next
ensemble that forms a frame. A first trigger sampled two ``clk_core`` cycles
or more after the ``clk_sys`` edge that takes the last word finds that bank
free, and one sampled before that edge does not.

A reset of one domain alone:

- ``rst_sys_n`` alone: the port stops offering words while the reset is
  asserted. After release the frame in progress is sent again from its
  header. No word of a later frame is lost.
- ``rst_core_n`` alone: the frame in progress is abandoned and both banks
  are emptied. ``res_valid`` and ``res_first`` fall at the third rising
  ``clk_sys`` edge after the assertion (the fourth for an assertion within
  the setup and hold window of the first), and until then the port may still
  offer words of the abandoned frame. They stay low while the reset is
  asserted. The next frame starts with ``res_first`` high. A consumer must treat a header as the
  end of any incomplete frame and discard that frame.

In both cases no word is sent twice within one frame, and every frame that
starts with a header is whole. Either reset clears the result FIFO of both
sides. ``res_valid`` and ``res_first`` change only at rising edges of
``clk_sys``, but ``rst_sys_n`` clears them as soon as it asserts. A frame whose last word was taken just as
``rst_sys_n`` asserted can be sent once more after the release, whole and
with the same frame number, unless ``rst_sys_n`` asserted four ``clk_core``
periods or more after the ``clk_sys`` edge that took it. A frame is sent again
after ``rst_sys_n`` only while its bank is still full, and it then keeps that
bank until its last word is taken again.

Pass-through
~~~~~~~~~~~~

``raw_out_valid`` in cycle c equals ``raw_in_valid`` in cycle c - 3.
``raw_out_data`` in cycle c equals the ``raw_in_data`` of the last cycle up to
c - 3 in which ``raw_in_valid`` was high, and zero if no input has been
taken since ``rst_core_n``.

Scan chains
~~~~~~~~~~~

With ``scan_en`` and ``test_mode`` high and the three resets released, every
chain moves one bit on each rising edge of its clock, from ``scan_in[i]`` to
``scan_out[i]``, and a bit appears at ``scan_out[i]`` after as many edges as
the chain has flops. Five of the six chains pass through the partitions. Each
of these begins and ends with flops of the top and passes the partition
chains between them in the order given.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Segments, from ``scan_in``
     - Flops
   * - 0
     - ``clk_core``
     - 705 top flops, ``u_quad2`` chains 0, 1 and 2, 706 top flops
     - 5,868
   * - 1
     - ``clk_core``
     - 705 top flops, ``u_quad0`` chains 0, 1 and 2, 706 top flops
     - 5,868
   * - 2
     - ``clk_core``
     - 705 top flops, ``u_quad1`` chains 0, 1 and 2, 706 top flops
     - 5,868
   * - 3
     - ``clk_core``
     - 706 top flops, ``u_quad3`` chains 0, 1 and 2, 706 top flops
     - 5,869
   * - 4
     - ``clk_sys``
     - 98 top flops
     - 98
   * - 5
     - ``clk_cfg``
     - 268 top flops, chain 3 of ``u_quad2``, ``u_quad0``, ``u_quad1`` and
       ``u_quad3``, 269 top flops
     - 1,381

The partition's chain 0 holds 1,485 flops, chains 1 and 2 hold 1,486 and
chain 3 holds 211. The figures are those of the stitched layouts of release
1.5, whose ``scan_chains.json`` lists every chain flop by flop, and they
change when a layout is stitched again.

Register ring
~~~~~~~~~~~~~

The ring is byte-wide on ``clk_cfg`` and runs from ``ring_in`` through the
top's node, the nodes of quadrants 0 to 3, and back through the top to
``ring_out``. Every node registers the ring once, and the return through the
top once more, so a byte leaves ``ring_out`` exactly six cycles after it
entered ``ring_in``.

A frame is four bytes on four consecutive cycles with ``ring_in_valid`` high,
after at least one cycle with it low.

.. list-table:: Ring frame
   :header-rows: 1

   * - Byte
     - Bits
     - Field
   * - 0
     - 7:5
     - node: 0 top, 1 to 4 quadrants 0 to 3
   * - 0
     - 4:3
     - operation: 0 read, 1 write, 2 commit, 3 none
   * - 0
     - 2
     - zero
   * - 0
     - 1
     - refused, set by a node that did not carry out the operation
   * - 0
     - 0
     - done, set by the node that carried it out
   * - 1
     - 7:0
     - register address
   * - 2
     - 7:0
     - data bits 15:8
   * - 3
     - 7:0
     - data bits 7:0

A node acts on a read or write whose node field is its own and whose done
and refused bits are clear. A read replaces bytes 2 and 3 with the register
and sets done. A write sets done and writes the shadow register, or sets
refused and writes nothing when the node's commit is pending, the address is
read-only or unmapped, ``clk_core`` is in reset, or, at the top, the frame
starts in the first cycles after ``rst_cfg_n`` (Resets). Refused
writes are counted in ``REFUSED``. Reads of unmapped addresses return zero
and set done. Other frames pass unchanged.

A node writes its register or starts its commit only once the whole frame
has passed it, so a frame cut short writes no register and starts no commit.
It is passed on, but its byte 0 may carry done or refused, and a read's bytes
2 and 3 may be replaced.
After ``rst_cfg_n`` is released the ring takes frames from the sixth
``clk_cfg`` cycle on. A frame that reaches a node still in reset, or that a
reset cuts, is dropped from that node on and does not come back in part.

A commit (node field ignored) copies every node's shadow registers into its
staging registers, which take effect together at the first pulse of the next
ensemble. The top node takes up a commit whose done and refused bits are
clear and sets done, or sets refused when the top's commit is pending, a
shadow register is out of range (below), ``clk_core`` is in reset, or the
frame starts in the first cycles after ``rst_cfg_n`` (Resets). A commit
frame that reaches the top with done or refused already set passes
unchanged, and no node copies or counts it. Each quadrant node commits the
frame that the top took up, and never refuses a commit. The top starts its own copy when the frame comes
back through the top, after every quadrant node has started its copy. A
node's ``COMMIT_STATUS.pending`` is high from the commit until its copy is
done, and shadow writes to it are refused meanwhile. A quadrant's pending bit
falls within eight ``clk_cfg`` cycles after its node takes the commit frame's
last byte, and the top's within eight ``clk_cfg`` cycles after that byte has
left ``ring_out``.
A commit in flight when either reset asserts is abandoned: staging keeps its
value, pending clears, and no copy follows the release. The top stages its
copy three ``clk_core`` cycles after making it, and a ``rst_cfg_n`` before
then abandons the copy too.

Counting the first rising edge of ``clk_cfg`` after the release of
``rst_core_n`` as edge 1, the top node refuses a write whose byte 0 it takes
at edge 2 or earlier and carries out one from edge 3 on, and it refuses a
commit up to edge 6 and takes one from edge 7 on. A release too close to
edge 1 for the synchronizer's recovery time counts from edge 2. The first
three ``clk_cfg`` edges after the assertion keep the rule of the assertion
(Resets) even where they follow the release, and a commit is taken from the
eighth edge after the assertion at the earliest. A commit that
the top takes up withdraws a staged configuration that has not been applied
yet. The top takes a commit up at the ``clk_cfg`` edge after the one that
takes its byte 3, and for a ``rst_cfg_n`` within three ``clk_core`` cycles
after that edge the order is free. If that commit is then abandoned, nothing
is applied until a later commit completes, so no ensemble runs with the
staging of two commits. A quadrant node that took an
abandoned commit after a short ``clk_core`` reset may still copy it into its
staging, but no apply uses that copy. A staged commit survives ``rst_cfg_n``
and is applied as usual. ``rst_core_n`` drops it and returns the
active registers to their reset values, while the shadows keep theirs.

A commit is refused when any of these hold in the top's shadows: ``ENS_LEN``
is 0 or above 16, ``SET_POS`` has a column or row above 4, a gate is shorter
than 4 rows or ends beyond row 512, or a gate starts before the end of the
gate below it.

Status registers hold a snapshot of the core's counters, all from the same
instant, renewed every six ``clk_cfg`` cycles through a request and
acknowledge handshake. A read of a top register returns the counters as they
stood 0.3 to 1.0 us before the rising ``clk_cfg`` edge that takes byte 2 of
the read frame at ``ring_in_data``. While ``clk_core`` is in reset the
snapshot keeps its last values, and the first frame that the ring takes after
``rst_cfg_n`` already reads a renewed snapshot.

``COMMIT_STATUS`` bit 1 is set when the top refuses a commit, for any
reason, and cleared when the top takes up a commit.

Top registers (node 0)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Function
   * - 0x00
     - ``CTRL``
     - 0 replay, 1 search, 2 load_set
     - 0x0001
     - replay pulses; move the set after each ensemble; at the next apply,
       move the set to ``SET_POS``
   * - 0x01
     - ``ENS_LEN``
     - 4:0
     - 8
     - pulses per ensemble, 1 to 16
   * - 0x02
     - ``SET_POS``
     - 2:0 column, 6:4 row
     - 0x0022
     - grid position of the set's beam 0, 0 to 4
   * - 0x03
     - ``PHASE_INC``
     - 15:0
     - 16384
     - carrier phase step per row, in 1/65536 of a turn
   * - 0x04
     - ``GATE_SHIFT``
     - 4:0
     - 16
     - right shift of a gate sum to 16 bits
   * - 0x05
     - ``SCORE_MASK``
     - 7:0
     - 0xFF
     - gates that count towards a beam's score
   * - 0x06, 0x07
     - ``THRESH_LO``, ``THRESH_HI``
     - 15:0 each
     - 0
     - score threshold, bits 15:0 and 31:16
   * - 0x08 + i
     - ``SLOPE_X[i]``
     - 7:0, signed
     - default table
     - column slope of grid point i, 1/128 sample per half pitch
   * - 0x10 + i
     - ``SLOPE_Y[i]``
     - 7:0, signed
     - default table
     - row slope of grid point i
   * - 0x18 + g
     - ``GATE_START[g]``
     - 8:0
     - 64 g
     - first row of gate g
   * - 0x20 + g
     - ``GATE_LEN[g]``
     - 9:0
     - 64
     - rows in gate g, 4 to 512
   * - 0x30
     - ``COMMIT_STATUS``
     - 0 pending, 1 last commit refused
     - 0
     - read only
   * - 0x31
     - ``DROPPED``
     - 15:0
     - 0
     - dropped triggers, saturating
   * - 0x32
     - ``SKIPPED``
     - 15:0
     - 0
     - skipped ensembles, saturating
   * - 0x33
     - ``FRAMES``
     - 15:0
     - 0
     - frames completed, wrapping
   * - 0x34
     - ``REPLAY_CYCLES``
     - 15:0
     - 0
     - cycles from the first to the last beam sample of the last replay,
       both counted
   * - 0x35
     - ``PULSE_CYCLES``
     - 15:0
     - 0
     - cycles from the last accepted trigger to its last autocorrelation
       update, both counted, saturating
   * - 0x36
     - ``REFUSED``
     - 15:0
     - 0
     - refused writes and commits at this node, saturating
   * - 0x37
     - ``SEARCH``
     - 2:0 column, 6:4 row, 11:8 best beam, 12 sweep
     - 0x0022
     - set position for the next ensemble and the last search result

Registers 0x00 to 0x27 are shadows: a read returns the shadow, and the
active value changes only at an apply. A read returns zero above a
register's field, and the slopes are not sign-extended. The block is built
with 6 taps, whose default slope table is -37, -27, -16, -5, 5, 16, 27, 37 on
both axes.

Quadrant registers (nodes 1 to 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Function
   * - 0x00 + j
     - ``WEIGHT[j]``
     - 7:0
     - 255
     - apodization weight of local channel j, unsigned
   * - 0x30
     - ``COMMIT_STATUS``
     - 0 pending
     - 0
     - read only
   * - 0x31
     - ``CLAMPS``
     - 15:0
     - 0
     - local delays clamped to the window, saturating
   * - 0x32
     - ``QUAD_ID``
     - 1:0
     - tie
     - the quadrant's ``quad_id``
   * - 0x36
     - ``REFUSED``
     - 15:0
     - 0
     - refused writes, saturating

Requests that meet
------------------

Every place where two requests can meet on one register, bank, port or
handshake is listed here with its outcome. Where the outcome depends on the
relative phase of two clocks, the window in which the order is free is given,
and the outcome on either side of it is fixed. The run named is the run of the
top testbench (Top testbench, section Runs) that shows the outcome, or of the
partition's bench where the case lies behind the partition's ports. Cycles
after a release are counted from the first rising edge after it, as edge 1,
for a release that meets the recovery time of that edge.

Pulses and results
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Case
     - Outcome
     - Run
   * - trigger while a pulse is in record, replay or update, up to cycle
       c0 + N - 1
     - dropped, counted in ``DROPPED`` and in the header of the running
       pulse's ensemble when it forms a frame; the running pulse is untouched,
       and the next accepted pulse forms no lag-one product
     - ``early_trigger``, ``fullscale``
   * - trigger in cycle c0 + N
     - accepted
     - ``early_trigger``
   * - trigger at clk_core edge 1 or 2 after the release of ``rst_core_n``
     - ignored and not counted; a trigger at edge 3 is accepted
     - ``meet``
   * - first beat in the trigger's own cycle, or later
     - beat 0 of row 0 is the first valid beat from the trigger's cycle on
     - ``first_beat``
   * - valid beats outside a record and after the 2,048th
     - ignored
     - ``workload``
   * - ``res_ready`` low across the end of an ensemble
     - the frame waits, ``res_valid`` stays high and the word does not change;
       the next ensemble takes the other bank
     - ``backpressure``
   * - an ensemble's first trigger while both banks hold frames that are not
       taken
     - the ensemble is skipped: its pulses run and count towards its length,
       and it is counted in ``SKIPPED`` and in the header of the next
       ensemble that forms a frame
     - ``backpressure``
   * - an ensemble's first trigger around the clk_sys edge that takes the last
       word of a frame, while the other bank is full
     - a trigger sampled two clk_core cycles or more after that edge finds the
       frame's bank free; one sampled before that edge finds it full, and its
       ensemble is skipped; in between the order is free
     - ``meet``
   * - first trigger of the next ensemble in cycle c0 + N of the last pulse,
       before the previous frame is formed
     - the previous frame's header keeps its own ensemble's count; the new
       ensemble counts from zero
     - ``saturation``
   * - gate results that saturate in a skipped ensemble
     - not counted anywhere; the next frame's count covers only its own
       ensemble
     - ``saturation``
   * - configuration with a new ``GATE_SHIFT`` applied at an ensemble's first
       pulse
     - every result of that ensemble is judged with the new shift; the header
       of a frame formed earlier, and still waiting, keeps its own count
     - ``saturation``
   * - ``rst_core_n`` in the middle of an ensemble
     - the ensemble and its count are abandoned; the next frame counts its
       own ensemble from its first pulse
     - ``saturation_reset``
   * - frame sent again after ``rst_sys_n``
     - the header carries the same count as the first time
     - ``saturation_reset``
   * - frames of the two banks back to back, under ``res_ready`` low
     - each header carries the count of its own ensemble, whatever the order
       in which the frames are taken
     - ``saturation``

Register ring and commits
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Case
     - Outcome
     - Run
   * - reads and writes of one register in consecutive frames
     - carried out in ring order: a read returns the last write ahead of it
     - ``meet``
   * - shadow write one idle cycle ahead of a commit
     - carried out, and part of the commit's copy at every node
     - ``meet``
   * - shadow write at the top while its commit is pending
     - refused and counted
     - ``ring``
   * - shadow write at a quadrant in the frames right behind a commit
     - refused while that node's ``COMMIT_STATUS.pending`` is high; the frame
       right behind the commit is refused, and for a frame that reaches the
       node as pending falls the order is free
     - partition bench ``workload``, ``ring``
   * - commit while the top's commit is pending
     - refused and counted; the pending commit goes on
     - ``ring``
   * - commit with a top shadow out of range
     - refused by the top; no node copies, and ``COMMIT_STATUS`` reads 2
     - ``ring``
   * - second commit after the first has completed, before an apply
     - its copy replaces the staged configuration, which is not applied
     - ``meet``
   * - shadow write after a commit has completed, before the apply
     - changes the shadow only; the apply takes the commit's copy, and the
       next commit takes the written value
     - ``meet``, partition bench ``workload``
   * - commit in the middle of an ensemble
     - staged, and applied at the first pulse of the next ensemble
     - ``workload``, ``ring``
   * - commit open at the top when an ensemble's first trigger is accepted
     - nothing is applied at that trigger, and a configuration staged before
       the commit has been withdrawn; the ensemble runs with the active
       configuration, and the commit applies at the next ensemble's first
       pulse. For a trigger within three clk_core cycles of the rise or fall
       of the top's ``COMMIT_STATUS.pending`` the order is free
     - ``meet``
   * - ``CTRL.load_set`` applied at a trigger while the search of the
       previous ensemble still runs
     - the set moves to ``SET_POS`` once the search ends, in place of the
       search's move, and the new ensemble uses ``SET_POS``
     - ``meet``
   * - configuration applied at a trigger while the previous ensemble's
       search still runs
     - that search and its header use the finished ensemble's
       ``CTRL.search``, ``SCORE_MASK`` and threshold
     - ``search``
   * - commit while ``CTRL.replay`` is low
     - applied at the next accepted trigger
     - ``meet``
   * - frame for another node, with operation none, or with done or refused
       already set
     - passes unchanged
     - ``ring``

Status registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Case
     - Outcome
     - Run
   * - read of a status register while its counter changes
     - returns the counters of one snapshot, as they stood 0.3 to 1.0 us
       before the rising clk_cfg edge that takes byte 2 of the read frame at
       ``ring_in_data``
     - ``meet``
   * - status read while ``rst_core_n`` is asserted
     - returns the values from before the reset
     - ``meet``
   * - status read in the first frame that the ring takes after
       ``rst_cfg_n``
     - returns the core's counters, not their reset values
     - ``meet``

Resets
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Case
     - Outcome
     - Run
   * - ``rst_core_n`` while a frame is read out and the other bank is full
     - as in Result port
     - ``reset_core``
   * - ``rst_core_n`` during a pulse
     - the pulse is abandoned and forms no frame
     - ``reset_core``
   * - ``rst_sys_n`` in the middle of a frame, and while the last words of a
       frame wait in the FIFO
     - as in Result port
     - ``reset_sys``
   * - ``rst_sys_n`` around the clk_sys edge that takes the last word of a
       frame
     - asserted four clk_core periods or more after that edge, the frame is
       not sent again; asserted before it, the frame is sent again whole from
       its header; in between the order is free
     - ``meet``, ``reset_sys``
   * - ``rst_sys_n`` and ``rst_core_n`` overlapping while a frame is read
       out
     - as for ``rst_core_n`` alone: the frame is dropped, and after both
       releases the next word is the header of a new frame numbered from 0
     - ``meet``
   * - ``rst_cfg_n`` during a pulse, with a commit staged
     - the pulse and its frame go on, and the staged commit is applied
     - ``reset_cfg``
   * - ``rst_cfg_n`` while a commit travels the ring
     - the commit is abandoned, staging keeps its value and the shadows
       return to their reset values
     - ``reset_cfg``
   * - ring frame in the first cycles after ``rst_cfg_n``
     - a frame starting in the first cycle is dropped, one starting in the
       second to fifth cycle is dropped or taken, whole, and one starting in
       the sixth is taken. The top refuses a write that starts before the
       fifth cycle and a commit that starts before the ninth
     - ``reset_cfg``
   * - ``rst_core_n`` while a commit travels the ring
     - the commit is abandoned: the top's pending bit falls at one of the
       first three clk_cfg edges after the assertion, as does that of each
       quadrant node that the frame had passed, no copy follows the release,
       and the active configuration has its reset values, however short the
       reset
     - ``meet``, ``commit_core_reset``
   * - write or commit while ``rst_core_n`` is asserted
     - a write is refused and counted by its node, and a commit by the top.
       Every node sees the assertion through a synchronizer, so a write that
       reaches a node at one of the first three clk_cfg edges after the
       assertion may still be carried out, and a commit that the top takes up
       then is abandoned
     - ``reset_core``
   * - write or commit reaching the top right after the release of
       ``rst_core_n``
     - the top refuses a write taken at clk_cfg edge 2 or earlier and carries
       out one from edge 3 on, and it refuses a commit up to edge 6 and takes
       one from edge 7 on. A quadrant node carries out a write whose byte 0
       the top takes from edge 3 on, and for one taken earlier the outcome is
       free. The first three clk_cfg edges after the assertion keep the rule
       of the assertion even where they follow the release, and a commit is
       taken from the eighth edge after the assertion at the earliest
     - ``meet``
   * - pass-through at the release of ``rst_core_n``
     - ``raw_out`` is zero until the input taken at clk_core edge 3 after
       the release (edge 1 with ``test_mode`` high) has passed three stages
     - ``reset_core``, ``reset_sys`` (in test mode)

Partition ports (``rxbf_quad``)
-------------------------------

The partition is placed four times. Sides are those of the unmirrored
south-west copy.
The top connects its reset pins straight to the partitions, which
synchronize them themselves.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Side
     - Function
   * - ``clk_core``, ``clk_cfg``, ``rst_core_n``, ``rst_cfg_n``
     - in
     - east
     - clocks and resets
   * - ``quad_id[1:0]``
     - in
     - east
     - quadrant number, tied at the top
   * - ``smp_data[47:0]``, ``smp_valid``
     - in
     - south
     - stream beats, delayed by the top
   * - ``rec_start``
     - in
     - east
     - start a record: the next valid beat is beat 0 of row 0
   * - ``rep_start``, ``rep_offset[5:0]``
     - in
     - east
     - start a replay at row ``rep_offset`` (signed)
   * - ``rep_advance``
     - in
     - east
     - shift the tap window by one row
   * - ``rep_valid``, ``rep_sx[7:0]``, ``rep_sy[7:0]``
     - in
     - east
     - form one beam sample with these slopes
   * - ``cg_rec_en``, ``cg_rep_en``, ``cg_cfg_en``
     - in
     - east
     - regional clock gate enables; ``cg_cfg_en`` is also the apply strobe
   * - ``psum_data[26:0]``, ``psum_valid``
     - out
     - north
     - partial beam sample
   * - ``ring_in_data[7:0]``, ``ring_in_valid``, ``ring_out_data[7:0]``, ``ring_out_valid``
     - in, out
     - east
     - register ring
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - east
     - scan; chains 0 to 2 on ``clk_core``, 3 on ``clk_cfg``

The partition's command rules, which the top's sequencer keeps:

- ``cg_rec_en`` is high from the cycle before ``rec_start`` until two cycles
  after the 2,048th valid beat; ``cg_rep_en`` from the cycle before
  ``rep_start`` until two cycles after the last ``psum_valid``; ``cg_cfg_en``
  is high for exactly one cycle to apply the staged configuration.
- ``rep_start`` is followed by exactly ``TAPS`` advances, at least four cycles
  apart and the first at least four cycles after it, before the first
  ``rep_valid``. Each advance shifts the window by one row: after advance a,
  tap d holds row ``rep_offset + a - TAPS + d``.
- A command with ``rep_valid`` in cycle c uses the window left by the
  advances of cycles before c. During replay the sequencer gives 16 commands
  a row, one a cycle, and the advance with the 16th.
- ``psum_valid`` follows ``rep_valid`` by exactly 11 cycles, the same in
  every partition, and partials leave in command order.

A valid beat in the cycle of ``rec_start`` is taken as beat 0 of row 0. A
``rec_start`` in the middle of a record starts it again from row 0, and beats
after the 2,048th are ignored. Rows that a replay reads outside 0 to 511 enter
the window as zero. A reset of ``rst_core_n`` returns the staging and active
weights to 255 and clears ``CLAMPS``, while the shadow weights keep their
values.
