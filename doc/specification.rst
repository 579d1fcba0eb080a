==========================
Matelasse-CE specification
==========================

1 Design
========

Matelasse-CE plays the reflector of a Bluetooth channel-sounding exchange in the
test instrument. It takes the device's tone as one complex baseband stream of
12-bit I/Q samples at 140.625 MS/s and returns four antenna streams at the same
rate. Each antenna stream is the sum of eight paths. A path delays the input by
a whole number of samples (0 to 255, up to 1.81 µs), rotates it by the carrier
phase of its delay on that antenna and scales it by its gain for that antenna.
The device then measures the emulated round-trip phase, multipath and angle.

The core clock runs at 1.125 GHz, eight cycles per sample. Four tap lanes each
do one complex multiply per cycle, so a lane covers two paths on all four
antennas in one sample period and the block covers 32 taps per sample. A
coefficient engine computes the 32 coefficients of the next hop into an idle bank
while the lanes read the active one. The hop sequencer swaps the banks on the
hop strobe of the timebase. A register port on a 100 MHz clock loads the hop
schedule and the path table.

The converter's local oscillator follows each hop, so the device's tone arrives
at 0 Hz in baseband. The coefficient phase is then the only carrier-phase term,
and the history delay adds none.

The block is one per chip and is implemented flat on ASAP7 as the single level
``matelasse``, with eight SRAM macros. The requirements give about 48,000
placed cells. The planned size is the count measured at four lanes (section
19).

2 Level, clocks and modes
=========================

The names in the following table are fixed, because the sign-off limits use
them.

=====================  ===============  ===================================================================
Item                   Name             Value
=====================  ===============  ===================================================================
Level and top module   ``matelasse``    flat, one sign-off configuration for each speed grade
Core clock             ``clk_core``     888.9 ps (1.125 GHz) or 800 ps (1.25 GHz, section 20) at SS, 0.63 V, 100 C
Register clock         ``clk_reg``      10 ns (100 MHz), asynchronous to ``clk_core``
Core reset             ``rst_core_n``   active low, asynchronous at the pin
Register reset         ``rst_reg_n``    active low, asynchronous at the pin
Functional mode        ``func``         ``scan_en`` = 0 by case analysis
Scan shift mode        ``shift``        ``scan_en`` = 1, both clocks at 10 ns
=====================  ===============  ===================================================================

Clock uncertainty is 27 ps for setup and 8 ps for hold in both modes, and cells
and nets carry a 5% OCV derate. Setup is met at SS. Hold is met at SS and FF.

Each reset passes through a reset synchronizer in its domain and is then applied
synchronously, because the scan flip-flop of the kit has no reset pin. Section 11
gives what each reset does.

3 Units
=======

The RTL has one module per file. The next table lists the units in data-flow
order with the planned share of the cells and, where trial placement run R01
gives it, the measured count.

======================  ==================================  =====  =====================================================  ============  ============
Unit                    Module                              Clock  Contents                                               Cells (est.)  Cells (R01)
======================  ==================================  =====  =====================================================  ============  ============
Input port              ``input_port``                      core   sample register, slot counter, samples-in-step count   0.4k
History buffer          ``sample_history`` (x2)             core   ``sram_256x32``, delay registers for both banks        0.5k each
Hop sequencer           ``hop_sequencer``                   core   schedule SRAM, pointer, step length, bank select       2k
Coefficient engine      ``coefficient_engine``, ``cordic``  core   path-table SRAM, phase multiplier, CORDIC              8k
Tap lane                ``tap_lane`` (x4)                   core   coefficient store, complex multiplier, lane sums       6k each       3.55k each
Antenna combiner        ``antenna_combiner``                core   lane sums, rounding, saturation, output register       3k
Register port           ``register_port``                   reg    handshake, request and response holding registers      0.4k
Control                 ``control_registers``,              core   control and status registers, table arbitration        2k
                        ``table_access``
Physical additions                                          both   clock tree, clock gates, hold and repair buffers       7k
Wrappers                ``sram_256x32``, ``sram_128x64``,          one kit cell or macro each
                        ``regfile_32x46``, ``clock_gate``,
                        ``synchronizer``,
                        ``reset_synchronizer``
Total                                                                                                                     47.8k         26.2k placed
======================  ==================================  =====  =====================================================  ============  ============

The top parameter ``NUM_LANES`` sets the number of tap lanes and is 4. Each
lane serves two paths. Section 19 gives the sizing decision. The sign-off size
check holds the synthesized count under 96,000.

Taps are numbered in engine order. Tap t (0 to 31) is path p = t >> 2 on
antenna a = t & 3. Lane k serves paths 2k and 2k+1, and within the lane the
local tap index is u = 4 (p & 1) + a, so a lane takes path 2k on antennas 0 to
3 and then path 2k+1.

4 Formats
=========

Samples, gains, coefficients and sums are two's complement. Channels, indices,
lengths, delays, F and P are unsigned. The next table gives the word formats.

=======================  =========  ==============================================================
Word                     Bits       Format
=======================  =========  ==============================================================
Input sample             12 + 12    ``adc_i``, ``adc_q``
Antenna output           48 + 48    antenna a in ``dac_i``, ``dac_q`` bits 12a+11:12a
History word             32         I in 23:12, Q in 11:0, bits 31:24 zero
Hop schedule word        32         channel 6:0, snapshot 8:7, 15:9 stored only,
                                    step length in samples 31:16
Path-table word          64         delay 63:32 (unsigned 8.24 samples), gain I 31:16 and
                                    gain Q 15:0 (Q1.15, stored as the gain divided by K)
Path-table address       7          {snapshot[1:0], path[2:0], antenna[1:0]}
Coefficient word         46         coefficient I 31:16 and Q 15:0 (Q1.15), 45:32 zero
Coefficient address      5          {0, bank, u[2:0]}, 16 of the 32 words used
Carrier word F           31         unsigned 5.26 turns per sample
Phase P                  16         unsigned fraction of a turn
=======================  =========  ==============================================================

The sample delay d of path p is the integer part of its antenna-0 delay, bits
63:56 of word {snapshot, p, 0}. Each antenna's full delay sets the phase of its tap, so
the angle is emulated by true time delay at the carrier frequency of the hop.

5 Arithmetic
============

5.1 Carrier frequency and phase
-------------------------------

The channel ch (0 to 127) of a schedule entry gives the carrier (2402 + ch) MHz.
The carrier in turns per sample, rounded to 26 fractional bits, comes from one
of two tables. The TABLE bit of the CARRIER register (Matelasse-CE interface,
section 4) selects table 0, for 140.625 MS/s, or table 1, for 156.25 MS/s::

    F(ch)  = floor(((2402 + ch) * 2^30 + 1125) / 2250)     table 0
    F'(ch) = floor(((2402 + ch) * 2^30 + 1250) / 2500)     table 1

No ties occur in either table. F(0) is 1,146,279,049 and F(127) is
1,206,885,810. F'(0) is 1,031,651,144 and F'(127) is 1,086,197,229. The RTL
builds both tables of 128 words as constants at elaboration. TABLE resets to 0,
so a host program of releases 1.0 to 1.6 gets the words of those releases.
Table 1 serves the 1.25 GHz grade (section 20). Each fill takes the table with
its entry, so all 32 coefficients of a bank come from one table (section 7.2).
Below, F stands for the word of the selected table.

For a tap with delay word D (path-table bits 63:32) the phase is the top 16
fractional bits of F x D, truncated::

    P = (F * D >> 34) mod 2^16

Only the low 50 bits of the product are needed.

5.2 CORDIC
----------

The engine rotates the stored gain (GI, GQ) by minus the phase P. The rotation
runs in four steps.

1. Quadrant correction from q = P[15:14] into 18-bit x and y. For q = 0, 1, 2
   and 3, (x, y) is (GI, GQ), (GQ, -GI), (-GI, -GQ) and (-GQ, GI).
2. The residual angle z is 20 bits in units of 2^-20 turn,
   z = -{P[13:0], 4'b0000}, so z lies in (-2^18, 0].
3. Sixteen iterations i = 0 to 15, with ``>>>`` an arithmetic shift (floor)::

       if z < 0:  x' = x + (y >>> i);  y' = y - (x >>> i);  z' = z + A[i]
       else:      x' = x - (y >>> i);  y' = y + (x >>> i);  z' = z - A[i]

4. Each of x and y is saturated to [-32768, 32767] and taken as the Q1.15
   coefficient (CI, CQ).

The arctangent table holds A[i] = round(atan(2^-i) / (2 pi) x 2^20), as listed
below.

====  ========  ====  ========  ====  ========  ====  ========
i     A[i]      i     A[i]      i     A[i]      i     A[i]
====  ========  ====  ========  ====  ========  ====  ========
0     131072    4     10417     8     652       12    41
1     77376     5     5213      9     326       13    20
2     40884     6     2607      10    163       14    10
3     20753     7     1304      11    81        15    5
====  ========  ====  ========  ====  ========  ====  ========

The two guard bits keep x and y from overflowing for any 16-bit gain, so the
only loss is the truncation of the shifts and the final saturation. The CORDIC
gain K is 1.64676, and the host stores each gain divided by K.

A stored gain is exact when sqrt(GI^2 + GQ^2) is at most 19,891 LSB. Such a
gain saturates at no phase, so its coefficients are the plain CORDIC result.
The limit is the largest magnitude that the reference model's sweep over all
phases finds free of saturation. The smallest saturating magnitude is
19,891.94, at (-13624, -14494) and phase 41293. A gain on an axis is exact up
to 19,894, and (19895, 0) saturates at phase 33. The ``arith`` run checks
these three cases. A larger stored gain is legal, and its coefficients
saturate at some phases.

5.3 Tap products and sums
-------------------------

A sample s = (SI, SQ) and a coefficient c = (CI, CQ) give the 29-bit exact
product::

    PI = SI * CI - SQ * CQ
    PQ = SI * CQ + SQ * CI

The lane forms each part in two stages. The first sums the partial products
of both parts for each coefficient byte, SI * CIh - SQ * CQh and
SI * CIl - SQ * CQl for PI and the like for PQ (CIh the signed high byte,
CIl the low byte without sign), and the second adds the high sum, shifted
left by 8, to the low one. Both stages are exact.

A disabled tap contributes zero. Each lane keeps a 30-bit sum of its two paths
for each antenna. The combiner adds the four lane sums of each antenna into an
exact 32-bit sum S.

5.4 Rounding and saturation
---------------------------

Each antenna output is S / 2^15 rounded half to even and then saturated to
[-2048, 2047]. The rounding is::

    q = S >>> 15
    r = S[14:0]
    if r > 0x4000, or r == 0x4000 and q is odd:  q = q + 1

From release 1.1 the block reports each antenna output that the saturation
changed. For a taken sample, antenna a saturates when it is enabled in the
sample's shadowed ``antenna_enable`` and the rounded q of its I sum or of its Q
sum lies outside [-2048, 2047]. A sum that rounds to exactly 2047 or -2048 does
not saturate. At the upper end S = 0x3FFBFFF rounds to 2047 and does not
saturate, while 0x3FFC000 (2047.5 x 2^15) rounds to the even 2048 and does.
At the lower end S = -0x4004000 (-2048.5 x 2^15) rounds to the even -2048 and
does not saturate, while -0x4004001 rounds to -2049 and does. A disabled
antenna never saturates, whatever its gains. Its combiner registers hold the
sums of an earlier sample, which may have saturated, and these must not be
reported. The SATURATED bit of the antenna in ERRORS is set
at edge n+20 for the sample taken at edge n, the edge that ends the cycle in
which ``dac_valid`` is high (section 6.5 and section 10).

6 Sample schedule
=================

6.1 Slots
---------

A sample period is slots 0 to 7 of a slot counter. Each history copy serves one
lane pair (copy A lanes 0 and 1, copy B lanes 2 and 3) and is single-ported, so
its slots are shared as the following table shows.

==========  ==========================================  ==============================
Slot        History copy                                Read for
==========  ==========================================  ==============================
0           write of the new sample (both copies)
1, 2        read                                        first lane of the pair, paths 0 and 1
3, 4        read                                        second lane of the pair, paths 0 and 1
5 to 7      idle
==========  ==========================================  ==============================

The SRAM access of slot k is made at edge k+1, counting the edge that takes
the sample as edge 0 (section 6.5). Each read loads a sample register in its lane one cycle later. A lane
takes its eight taps one a cycle in the order of u, and tap u loads its
coefficient operand at edge 5+u. The four taps of a path share one sample,
so the sample operand loads only at the first enabled tap of each path,
at edge 5+u of that tap, and holds for the others (from release 1.4).
Both lanes of a pair run their taps in the same
cycles, although the first lane's samples are read two cycles earlier. Tap 0
of the second lane loads its sample operand in the edge that loads its path-0
sample register, so it takes the sample from the memory output.

Each sample register must hold its sample until the last tap of its path has
loaded its operand. The path-1 register of the first lane has no cycle to
spare. It loads at edge 4, and when the next sample is taken 8 cycles later
it reloads at edge 12, the edge of tap 7. Where tap 7 is the first enabled
tap of path 1 it takes the value from before that edge, which is still its
own sample.
Samples are never taken closer than 8 cycles apart, and a larger gap only
moves the reload later. A core reset clears the tap sequencer with the start
delay, so no operand is loaded from a sample register after the reset until
a new sample has loaded it. The other sample registers reload at least two
edges after their last tap.

From release 1.2 the first lane of each pair (lanes 0 and 2) has no
delay-match register for path 1, and taps 4 to 7 take their operand from
the path-1 sample register. Releases 1.0 and 1.1 copied the path-1 sample
into such a register at edge 6 and held it to edge 14. It was needed while
the first multiplier stage read the sample registers directly at edge 6+u,
which for tap 7 is one edge after the reload. Since the sample operand has
been registered with the coefficient, before release 1.0, the copy has
always equalled the register it copied whenever an operand was loaded from
it (design review, DR-22 and DR-29).

While no step is active, each ``adc_valid`` aligns the slot counter, and that
cycle is slot 0. In a step, the first ``adc_valid`` of the step aligns it too.
After that, within the step, the following rules apply.

* ``adc_valid`` in slot 0 takes the sample.
* ``adc_valid`` in another slot is ignored and sets SAMPLE_ERROR.
* No ``adc_valid`` in slot 0 takes no sample and sets SAMPLE_ERROR. The step's
  remaining count is unchanged, and the counter keeps its alignment.

The first sample of a step is taken only if at least 8 cycles have passed since
the previous taken sample. An earlier ``adc_valid`` is ignored and sets
SAMPLE_ERROR, and the next ``adc_valid`` is again the first of the step. This keeps
two samples apart in the pipeline when the converter's phase changes at a step
boundary. Outside a step ``adc_valid`` is ignored, without error.

6.2 Steps
---------

A step starts at a bank swap with the length L of its schedule entry. Each taken
sample decrements the remaining count, and the step ends when the count reaches
zero. A swap during a step ends that step and starts the next one. A step with L
= 0 takes no sample and ends at once, so step_active stays low and
``adc_valid`` is ignored without error. A step ends at the input, so samples
taken before its end finish and reach ``dac_valid``.

The input port counts the samples taken in the step, the current one included,
as n (saturating at 256). Path p with sample delay d contributes zero to a
sample when d >= n, so input from before the step reads as zero. The history
write pointer advances on taken samples only, and path p reads the word at the
current sample's write pointer minus d (mod 256).

6.3 Tap enables
---------------

The control registers ``antenna_enable[3:0]`` and ``path_enable[7:0]`` are
copied into shadow registers at each bank swap and apply to all samples of the
new step. The tap of path p on antenna a is enabled for a sample when the
sample is valid, ``path_enable[p]`` and ``antenna_enable[a]`` are set, and
d < n.

A disabled tap loads no operand register, so both inputs of the multiplier (the
sample operand and the coefficient) and its pipeline registers stay still, and
the tap adds zero. An antenna is active in a lane for a sample when one of the
lane's two taps on it is enabled. A lane that runs with no tap enabled, for any
reason (its paths reach back before the step, or every antenna is disabled),
takes every antenna as active and sums zero. The combiner adds a lane's sum for
antenna a only when the lane runs and bit a of the shadowed ``antenna_enable``
is set. A disabled antenna outputs zero while ``dac_valid`` still pulses,
because the output register forces its fields of ``dac_i`` and ``dac_q`` to
zero. A lane whose two paths are both disabled in the shadowed ``path_enable``
is stopped by its coarse clock gate once its last valid sample has drained, and
contributes zero.

6.4 Output
----------

``dac_valid`` pulses once for each taken sample, and all four antennas update
together with the pulse. ``dac_i`` and ``dac_q`` hold between pulses. If
``dac_valid`` is sampled high at edge m and not again at edges m+1 to m+8, both
buses read zero from edge m+9 until the next pulse. They are zero after reset.

6.5 Latency and throughput
--------------------------

If ``adc_valid`` is sampled high at ``clk_core`` edge n and the sample is taken,
``dac_valid`` is high in the cycle after edge n+19, so a testbench sampling at
the same edges sees it at edge n+20. The latency is therefore 20 cycles, the
same for all taps and antennas, within the 24 cycles that the requirements
allow. The block sustains one sample every 8 cycles with 32 taps per sample. The
workload prints ``FIGURE cycles_per_sample``, ``FIGURE taps_per_sample``,
``FIGURE latency_cycles`` and ``FIGURE swap_cycles``.

The next table gives the edge at which each stage of the pipeline loads,
counted from the edge that takes the sample (edge 0), with u the local tap and
a the antenna.

==============  ===============================================================
Edge            Register loaded
==============  ===============================================================
0               input register, with the bank bit and the shadowed enables
1               history write in both copies, per-lane copies of the context
2               tap sequencer start and lane context, all lanes
2, 3            history reads for the first lane of the pair, paths 0 and 1
3, 4            sample registers of the first lane, paths 0 and 1
4, 5            history reads for the second lane, paths 0 and 1
5, 6            sample registers of the second lane, paths 0 and 1
5+u             coefficient operand of tap u, both lanes, and the sample
                operand at the first enabled tap of each path
6+u, 7+u        multiplier stages (the real and imaginary sums of the partial
                products for each coefficient byte, then the final add)
12+a            lane sum of antenna a
13+a, 14+a      combiner sums of antenna a, for each lane pair and then in all
15 to 18        rounded antennas 0 to 3, held for the output register
19              output register of all four antennas and ``dac_valid``
20              SATURATED bits of ERRORS (from release 1.1)
==============  ===============================================================

7 Hop schedule, coefficient engine and bank swap
================================================

7.1 Schedule control
--------------------

The host loads the tables, sets the enables and writes START. The schedule then
runs from entry 0, and the engine fills the idle bank for it. The schedule
pointer names the entry being filled, which plays at the next swap. At a swap it
advances to the next entry and returns to 0 after SCHEDULE_LAST. The pointer is
read at each swap, so SCHEDULE_LAST must be written only while the schedule is
stopped or with a value not below the pointer. Otherwise the entries that follow
are not specified. A swap at edge E advances the pointer by the SCHEDULE_LAST
of edge E-3, so a write that takes effect at E-2 or later applies from the
next swap.

START restarts the schedule at entry 0, whether it is running or not. It aborts
a running fill, discards its pending writes, clears ``bank_ready`` and
begins the fill of entry 0 into the idle bank. A step already running goes on
with the active bank until it ends or until the next swap. STOP ends the
schedule. The current step runs to its end, strobes are then ignored, and a
fill already pending finishes.

7.2 Fill
--------

The engine runs on a separate ``fill_pending`` flag, which START and each swap set
and the last coefficient write of the fill clears. It therefore works whether or not
a step is active. ``bank_ready`` is cleared by reset, START and each swap, and
only the last coefficient write of the current fill sets it.

For each tap t the engine reads path-table word {snapshot, p, a}, forms the
phase with the channel of the entry being filled, rotates the gain and writes
the coefficient to lane p >> 1 at address {0, idle bank, u}. For a = 0 it also
writes the sample delay of path p into its history copy's delay register for
the idle bank. The engine issues one path-table read a cycle and is pipelined.
The last coefficient write of a fill is issued 56 cycles after the edge that
samples the fill start.

After a swap the engine issues its first write to the released bank 16 edges
after the edge that samples the swap (edge E of section 7.3). By then the last
sample that used that bank has read its last coefficient and delay register.
The last write of a fill after a swap is therefore issued 67 cycles after
edge E.

The sequencer takes TABLE of the CARRIER register together with the channel
and snapshot when it reads the entry, and the engine looks up the carrier word
in the chosen table as the fill starts. A fill therefore uses one table for all
its taps, and a write of CARRIER during a fill leaves that fill unchanged and
applies from the next fill. For the fill that a swap starts at edge E (section
7.3), a write that takes effect at edge E or earlier applies, and one that takes
effect at E+1 or later applies from the fill after it. The fill of entry 0 that
START begins takes TABLE three edges after the START write takes effect, so it
uses the value of the last CARRIER write before the START write. A bank keeps
the table of its fill until it is filled again, so after a change of TABLE the
active bank still plays the old table until the next swap.

The engine has priority on the path table, so register accesses do not slow a
fill. A register access to the path table takes 3 ``clk_core`` cycles when
the table is free and at most 35 when it meets the 32 issues of a fill.

7.3 Bank swap
-------------

A strobe is a rising edge of ``timebase_hop``, high at one sampling edge and low
at the edge before. While the schedule runs, a strobe acts as follows.

* With ``bank_ready`` set, the banks swap. The active bank toggles, a step
  starts with the entry that was filled, ``antenna_enable`` and
  ``path_enable`` are shadowed, the pointer advances and the fill of the new
  entry starts.
* With ``bank_ready`` clear, the strobe is late. Nothing swaps, no step starts,
  the pointer stays, the fill goes on, and LATE_STROBE is set.

Strobes are ignored while the schedule is stopped.

Let s be the edge that samples the strobe. The swap takes place at edge
E = s+2, where the input port samples the swap pulse, and the testbench
measures this edge in each of its runs. A sample whose ``adc_valid`` is sampled
at edge E or earlier belongs to the old step and bank. A sample sampled at edge
E+1 or later uses the new bank and the enables shadowed at that swap. The
enables are copied at edge s+1 = E-1, so a write that takes effect at E-1 or
later applies from the next swap (Matelasse-CE interface, section 8). The bank
bit and the enables travel with each sample, and each lane holds a registered
copy, so the swap reaches all 32 taps on one sample.

``swap_cycles`` counts the edges from s to the edge that samples the
``adc_valid`` of the first sample using the new bank. It is at most 10 with
samples every 8 cycles, within the 16 cycles that the requirements allow.

7.4 Minimum strobe interval
---------------------------

The minimum interval between strobes is 1,024 ``clk_core`` cycles. A strobe
sampled at least that long after the strobe of the previous swap, or after
``reg_ack`` of the START write rises, always finds ``bank_ready`` set, whatever
the register traffic. The fill needs 56 cycles from its start and 67 after a
swap (section 7.2), so the interval holds with a wide margin. A strobe that
comes sooner swaps if the fill has ended and is a late strobe otherwise.

8 Memories
==========

Each macro sits behind a wrapper and has a simulation model with the pins of
its LEF. The model registers read data on the clock edge, returns the old word
on a write cycle, replaces the whole word on a write and holds its output when
not reading. The next table lists the eight instances.

==========================  =====================  =====  =========================================
Instance                    Macro                  Ports  Contents
==========================  =====================  =====  =========================================
History A, B                ``fakeram7_256x32``    1RW    256 samples for one lane pair
Hop schedule                ``fakeram7_256x32``    1RW    256 schedule words
Path table                  ``fakeram7_128x64``    1RW    four snapshots of 8 paths x 4 antennas
Coefficient stores 0 to 3   ``fakeregfile_32x46``  1R1W   two banks of the lane's eight taps
==========================  =====================  =====  =========================================

The macros' Liberty is typical only and is derated by 10% on top of the 5% OCV,
so the clock-to-output is taken as 252 ps for setup and 186 ps for hold at all
corners. Each macro output is registered next to its pins before any logic,
except that the history output also reaches the sample operand of tap 0 in
the second lane of its pair through a multiplexer (section 6.1).
Figures on macro paths are estimates.

9 Ports and registers
=====================

The ports, their budgets, the register map, the register-port handshake, the
clock crossings and the outcome of requests that meet on one resource are given
in the Matelasse-CE interface, sections 1 to 8.

10 Errors
=========

The following table gives the outcome of each error. The error bits are
in the ERRORS register (Matelasse-CE interface, section 4).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Error
     - Outcome
   * - Strobe before the idle bank is complete
     - Late strobe (section 7.3). Nothing swaps, the current step goes on,
       the fill completes, and the next strobe swaps as usual. LATE_STROBE
       is set.
   * - ``adc_valid`` off its slot within a step
     - The sample is ignored and SAMPLE_ERROR is set (section 6.1).
   * - ``adc_valid`` missing in slot 0 within a step
     - No sample is taken, no ``dac_valid`` follows, the remaining count is
       unchanged and SAMPLE_ERROR is set.
   * - First sample of a step less than 8 cycles after the previous sample
     - The sample is ignored and SAMPLE_ERROR is set.
   * - Unmapped address, or a write to STATUS or ERROR_ADDRESS
     - ``reg_ack`` with ``reg_error``, no effect, ``reg_rdata`` zero.
       ACCESS_ERROR is set, and ERROR_ADDRESS takes the access if the flag
       was clear (from release 1.3, Matelasse-CE interface, section 4).
   * - Access first made while the register side sees the core in reset
     - ``reg_ack`` with ``reg_error``, no effect, ``reg_rdata`` zero.
       ACCESS_ERROR is not set.
   * - Read ended by a core reset
     - ``reg_ack`` with ``reg_error`` and ``reg_rdata`` zero. The reset
       clears ACCESS_ERROR.
   * - Write ended by a core reset
     - ``reg_ack`` with ``reg_error``. The location may hold the old or the
       new value and must be written again. The reset clears ACCESS_ERROR.
   * - Antenna output saturated (from release 1.1)
     - The output carries the saturated value (section 5.4), and the
       antenna's SATURATED bit is set at edge n+20 for the sample taken at
       edge n. Latency, throughput and the other outputs are unchanged.
   * - Transfer open when ``rst_reg_n`` falls
     - The reset is synchronized and then applied, so the transfer can still
       see ``reg_ack`` until the reset takes effect, at the latest by the
       edge that the Matelasse-CE interface, section 7, gives. After that no
       transfer is accepted until the reset ends. The core finishes an
       access it has already latched.

Strobes while the schedule is stopped (section 7.3) and ``adc_valid`` outside a
step (section 6.1) are ignored and are not errors.

11 Resets
=========

11.1 Each reset alone
---------------------

The core reset ``rst_core_n`` returns the core to its reset state. It clears
the schedule (stopped, pointer 0, active bank 0), the step, ``bank_ready``,
``fill_pending`` and the engine, the valid bits of the pipeline, the output
register, the control registers to their reset values (TABLE of CARRIER to
0), ERRORS, the path-table staging register and the core side of the
register crossing. ERROR_ADDRESS has
no reset of its own and reads as zero until a failed access sets ACCESS_ERROR
again. The tables, the coefficient stores and the history keep their contents.
While the core is in reset, samples and strobes are ignored, and the register
side answers transfers with ``reg_error``.

The register reset ``rst_reg_n`` returns the register side to idle, with
``reg_ack`` low and any open transfer dropped. The core finishes an access it
has already latched and drops its done level when the request falls. The
schedule, the pipeline and the outputs of the core go on unchanged. After its
reset the register side accepts a request only once it sees the done level low.

Both resets together do both of these. No port accepts a transfer while the
logic behind it is in reset. Each clock gate is held open while its domain's
synchronized reset is asserted, so the synchronous reset reaches all
flip-flops. The port-level timing is given in the Matelasse-CE interface,
section 7.

11.2 Minimum length
-------------------

Each reset must be asserted for at least 40 ns, alone or together with the
other. This is 4 ``clk_reg`` cycles and 45 ``clk_core`` cycles, and it covers
every clock, pipeline and handshake for the following reasons.

* A window of 40 ns holds four ``clk_reg`` edges at any phase, and at most one
  of them falls near a transition of the pin. At least three edges therefore
  sample the pin low cleanly, and the synchronized register reset lasts at
  least three cycles. The register side needs two (one local reset stage and
  the clearing edge), so one cycle is spare.
* In the core, at least 44 edges sample the pin low. The core needs three
  cycles, one for the clock gates to open, one for a local reset stage and one
  to clear. The valid bits are cleared directly, so no pipeline has to drain.
* The core-in-reset level then stays high for at least 44 ``clk_core`` cycles
  (39 ns), well over one ``clk_reg`` period, so the register side's two-stage
  synchronizer always catches it and ends an open transfer with
  ``reg_error``.
* A request that was high through a core reset is not served, because the
  core acts only on a request edge seen since its reset ended. The done level
  is cleared by the core reset, and the register side waits for it to be low
  after its reset. Neither rule depends on the length of the reset.
* The response hold of the register side (Matelasse-CE interface, section 3)
  is longer than the time the core-in-reset level needs to cross, so a
  response captured after the core reset took effect is always answered with
  ``reg_error``.

12 Idle and clock gating
========================

The block is idle when no step is active, the pipeline has drained and no fill
is pending. The lanes, the combiner, the history path and the engine are then
stopped by their coarse clock gates, the history is not written, and
``dac_valid`` stays low with the data at zero. The input port, the hop
sequencer and the control registers keep running so that they see samples,
strobes and register accesses. The engine clock also runs while a register
access uses the path table. The register clock domain is small and runs free.

At least 85% of flip-flops sit behind clock gates. There is one coarse gate for
each lane, the combiner, the engine and the history path. Fine gates for each
pipeline stage are inferred from the enables, one for each set of at most 32
register bits that share an enable. A lane stays clocked until its last
lane sum has loaded, 13 edges after its start, and the combiner until the
last valid sample has left the output register. Each gate
takes ``scan_en`` as its test enable.

While a lane and the combiner run, the registers in the next table hold their
values under the condition given, so their fine gates stay closed. The held combiner registers keep older sums, which is why
the output register forces the fields of a disabled antenna to zero.

==================  ================================================  ========================================
Unit                Registers held                                    Condition
==================  ================================================  ========================================
Tap lane            ``path0_product_i[a]``, ``path0_product_q[a]``    neither tap of antenna a in the lane is
                                                                      enabled, and another tap of the lane is
Tap lane            ``lane_sum_i``, ``lane_sum_q`` in the cycle of a  as above
Antenna combiner    ``pair_i``, ``pair_q``, ``total_i``, ``total_q``  bit a of the sample's shadowed
                    in the cycles of a                                ``antenna_enable`` is clear
Antenna combiner    field a of ``early_i``, ``early_q``               as above
Tap lane            ``operand_sample``                                a later enabled tap of the same path
Antenna combiner    ``dac_i``, ``dac_q``                              every cycle but the pulse, the clear
                                                                      after the hold time and the reset
==================  ================================================  ========================================

Standard-cell power at idle must be at most 15% of full load, and at partial
load (antennas 0 and 1, paths 0 to 3) at most 45%.

13 Floorplan
============

13.1 Outline
------------

The outline is a rectangle, 3:2 east to west, sized from the synthesized
area at 52% starting utilization. With A_cells the synthesized standard-cell
area and A_macros the macro area, the core is::

    A_macros = 3 x 351.12 + 361.15 + 4 x 102.14 = 1,823.1 um2
    A_core   = (A_cells + A_macros) / 0.52
    W        = sqrt(1.5 x A_core)      east to west, rounded to a whole site (0.054 um)
    H        = W / 1.5                 north to south, rounded to a whole row (0.270 um)

The die is the core with a margin of 2.16 um on every side for the pins.
The floorplan stage derives the outline from each netlist, and the
floorplan check holds the starting utilization within 1% of 52%, from 51%
to 53%. While the netlist starts inside that band in the outline of the
release's pin table, the stage keeps that outline, so that the pins and the
abstract stay. Otherwise it takes the derived outline, which needs a new
pin table.

Releases 1.0 to 1.4 kept the core of the release 1.0 netlist, 127.764 um by
85.050 um (die 11,804 um2), in which the 1.4 netlist started at 48.8% (run
R21). Release 1.5 sizes the outline from the 1.4 netlist, whose RTL it
keeps::

    A_cells  = 3,484.9 um2
    A_core   = (3,484.9 + 1,823.1) / 0.52 = 10,207.7 um2
    W        = sqrt(1.5 x 10,207.7) = 123.739, so 2,291 sites = 123.714 um
    H        = 123.714 / 1.5 = 82.476, so 305 rows = 82.350 um
    die      = 128.034 um x 86.670 um = 11,096.7 um2, start at 52.1%

Release 1.6 keeps that outline. Its netlist, synthesized for 800 ps
(section 20), starts inside the band::

    A_cells  = 3,570.6 um2
    start    = (3,570.6 + 1,823.1) / (123.714 x 82.350) = 52.9%

The rule alone would give a core of 124.740 x 83.160 um.

13.2 Placement
--------------

Data flows from west to east, and the floorplan follows it, as the drawing
of release 1.5 shows.

::

     north: scan_in, scan_out, scan_en
     +------+------+--------+------+---+---------------------------------+
     |HIST A|      |  PATH  |      |CS0| lane 0                          |
     | (MY) |      | TABLE  |engine|CS1| lane 1                  antenna |
     |      |      | (MY)   |      +---+                         combiner| east:
     +------+      +--------+    control       hop sequencer    rounding| dac_*
     input         |HIST B  |      +---+                 +------+ output  |
     west: adc     | (MY)   |      |CS2| lane 2          | HOP  |         |
     |             |        |      |CS3| lane 3          | SCH  |         |
     |             |        |      |   |  register port  | (R0) |         |
     +-------------+--------+------+---+-----------------+------+---------+
     clk_core    south: reg_*, timebase_hop, rst_*, clk_reg

Three macros are 42 um high, History A, History B and the hop schedule, and
two of them in one column would need 84 um, more than the core's 82.35 um.
Each therefore takes a column of its own. A column that holds one of them
has 82.35 - 42 - 14 = 26.35 um left, which takes the path table (21.6 um)
or one store (16.8 um), but not an abutting pair of stores (33.6 um). The
four stores, in two abutting pairs, need 2 x 33.6 + 14 = 81.2 um and fill a
column of their own. The plan of release 1.4, with the path table and the
hop schedule in columns of their own in a chain east of the stores, needs
8.36 + 8.36 + 6.08 + 16.72 + 8.36 + 4 x 15.6 = 110.28 um and leaves 13.43 um
at this width, less than one channel.

The path table therefore shares the second column with History B, flush
north above it (18.75 um apart), in MY with its pins east toward the
engine. The stores follow one channel east of the path table's pins, and
the hop schedule stands alone flush south against the east edge, in R0 with
its pins west. The three western columns and their channels take::

    8.36 + 15.6 + 16.72 + 15.6 + 6.08 = 62.36 um

so no macro stands between the store pins and the east edge. The four lane
bands run 61.35 um east from the store pins, against 47.9 um in release
1.4, where the path table and the hop schedule stood in them. Every pin
edge faces a channel of its own: History A and History B face the 15.6 um
channel and the 24.0 um channel west of the path table and the stores, the
path table faces the engine in the channel west of the stores, the stores
face their lanes, and the hop schedule faces the south ends of lanes 2 and
3, with the hop sequencer and the table access beside it, next to the
register-port and timebase pins on the south edge. The engine lies between
the path table and the stores and in the middle band between the store
pairs, so its reads and its writes to the four stores stay short. Each
coefficient store stays at the west end of its lane with its pins toward the
multiplier, because the store-to-multiplier path is the tightest at the SLVT
cap, and History A and History B keep their pins toward the input register
and their lanes.

This plan was chosen from four, each placed, routed and timed by the
sign-off command's slack and clock checks in run R23. The plan first
written here stacked the hop schedule flush south and the path table flush
north in a table column one channel east of the stores, which cut lanes 0,
2 and 3 off from their stores and gave the stores and both tables one
channel (design review, DR-63 and DR-65). The two others were the path
table in the column of History B with the hop schedule in the lane bands one
channel east of the stores, and both tables in a column west of History B,
with the stores at 80.24 um and the lanes in the last 37.4 um. The plan
with the hop schedule at the east edge gave the most setup slack at SS
(+28.3 ps against +18.2 to +23.1 ps), the most hold slack at FF (+11.3 ps
against +5.4 to +8.3 ps) and the fewest hold buffers after global routing
(434 against 519 to 541), with no global-routing edge over its capacity.

The next table places each macro, in um from the core's southwest corner.
x_B is the x of History B and the path table, and x_S that of the stores.
The scripts derive every position from the outline and the macros' sizes by
query, each x rounded up to a whole site, and place_macro moves a macro by
at most one M4 track to put its pins on their tracks.

===================  ===========  ===================================  ==========================  ===================================
Macro                Orientation  x                                    y                           Pins face
===================  ===========  ===================================  ==========================  ===================================
History A            MY           0                                    H - 42.0 = 40.35, flush     east, input register, lanes 0 and 1
                                                                       north
History B            MY           x_B = 8.36 + 15.6 = 23.976           0, flush south              east, lanes 2 and 3
Path table           MY           x_B                                  H - 21.6 = 60.75, flush     east, the engine
                                                                       north
Coefficient store 0  MY           x_S = x_B + 16.72 + 15.6 = 56.322    H - 16.8 = 65.55, flush     east, lane 0
                                                                       north
Coefficient store 1  MY           x_S                                  H - 33.6 = 48.75            east, lane 1
Coefficient store 2  MY           x_S                                  16.8, abutting store 3      east, lane 2
Coefficient store 3  MY           x_S                                  0, flush south              east, lane 3
Hop schedule         R0           W - 8.36 = 115.354, flush east       0, flush south              west, hop sequencer, table access
===================  ===========  ===================================  ==========================  ===================================

Macros abut, or keep at least 14 um from an edge and from each other, in
orientations R0 or MY only. The 14 um rule keeps taps on the rows beside a
macro. A macro counts as flush when it lies within one M4 track (0.05 um)
of the core edge, since the core height of 305 rows is not a whole number
of M4 tracks and place_macro puts the pins on their tracks (History A and
the path table stand 0.03 um below the north edge, as store 0 does). The
two store pairs stand 15.15 um apart, and the middle band between them carries the engine
and the control logic toward the combiner. The pin edge of each macro keeps
a channel of at least 15.6 um, with room for about five hold buffers a pin,
and no pin edge faces the die edge.

The pins keep the names, edges, layers and order along each edge of release
1.4, whose abstract equals that of release 1.0. The input pins lie on the
west edge below History A, the antenna streams on the east edge, the register
port, the timebase, the resets and ``clk_reg`` on the south edge, with
``clk_core`` at its west end beside its source, and the scan ports on the
north edge. Each position scales with its edge, from 132.084 to 128.034 um
east to west and from 89.370 to 86.670 um north to south, and is rounded to
its routing track (M4 on the west and east edges, M5 on the north and
south edges). A pin keeps clear of a macro that stands flush against its
edge, by 1 um beyond the macro, and pins stand at least two tracks (0.096
um) apart, the least pitch of release 1.0. Where the scaled place breaks
one of these rules, the pin moves to the nearest track that keeps the order
with the least total movement. The pin table of release 1.5 is generated
from the 1.0 table and the placed macros by flow/pin_table.py. Five pins
move by more than 0.2 um: ``adc_valid``, the highest input pin, by 1.31 um
south, clear of History A, ``rst_core_n`` by 1.82 um west, clear of store
3, and ``scan_in[7:5]`` by 0.36 um east, clear of History A.
Signals are routed on M1 to M7.

13.3 Spare cells
----------------

Release 1.5 is a new base, built from the RTL of release 1.4 in the
outline of section 13.1, and every later fix to it must be made on the
metal and via layers alone. The layout therefore holds clusters of spare
cells, placed after detailed placement and before the clock tree, which a
later change can wire up without moving a cell. Release 1.4 was built in
the same way in the core of release 1.0, and release 1.2, the base of
release 1.3, held the plain mix in every cluster.

The mix is sized from the change of release 1.1, which added 11 flip-flops
and 96 gates in two places. The saturation flags of the antenna combiner in
the east took 7 flip-flops and 59 gates, and the SATURATED bits of ERRORS
with their read path in the control registers in the south took 4
flip-flops and 37 gates. By kind the gates were 27 inverters, 34 two-input
AND, OR, NAND and NOR gates, 16 wider OR, AND and NOR gates, 17 AND-OR and
OR-AND gates and 2 XNOR gates. The changes expected later are of the same
sort: register fields and decodes in the control registers, flags and small
compares in the combiner, and per-lane enables. Each cluster holds at
least the plain mix of the table below, in about the proportions of
release 1.1, with the XNOR weighted up for compares. The five clusters of the combiner column (column
7) hold a third flip-flop for the combiner's flags.

Release 1.3 took 14 flip-flops and 77 gates in the control registers. Two
bits of ERROR_ADDRESS spent the single AO21, AO22, OA21, NAND2 and NOR2 of
a cluster, so the change spent seven clusters and left the channel between
the path table and the hop schedule without a complete cluster (section
13.4, DR-41). Every cluster whose plain mix lies within 20 um of a control
register therefore holds four flip-flops and a second copy of each of these
five kinds, the control-register mix of the next table, so that a change in
the register block spends fewer clusters there and leaves a complete
cluster in reach. The power recovery of release 1.4 took the function to
26,402 placed cells, and with them the share of the spare and tie cells
over its 3% bar (3.18%, run R21a), so the plain mix gave up one inverter
and one OR2 of release 1.2, which the control-register clusters keep. In
the smaller core of release 1.5 seven clusters hold the control-register
mix, and the share with the tie cells is 2.97% (run R24).

=========================  =================  =====================  ==================  ==============================
Cell                       Plain mix          Control-register mix   Inputs tied high    Typical use
=========================  =================  =====================  ==================  ==============================
``SDFHx1_ASAP7_75t_L``     2 (3 in column 7)  4                      none                register bit, flag
``INVx1_ASAP7_75t_R``      2                  3                      none                inversion, buffer as a pair
``NAND2x1_ASAP7_75t_R``    1                  2                      A, B                decode, reset of a flip-flop
``NOR2x1_ASAP7_75t_R``     1                  2                      none                decode
``AND2x2_ASAP7_75t_R``     1                  1                      A, B                enable
``OR2x2_ASAP7_75t_R``      1                  2                      none                flag merge
``OR3x1_ASAP7_75t_R``      1                  1                      none                flag merge
``OR4x1_ASAP7_75t_R``      1                  1                      none                flag merge, decode
``AO21x1_ASAP7_75t_R``     1                  2                      A1, A2              set and hold of a flag
``OA21x2_ASAP7_75t_R``     1                  2                      B                   gated flag
``AO22x1_ASAP7_75t_R``     1                  2                      A1, A2, B1, B2      two-way select of a field
``XNOR2x1_ASAP7_75t_R``    1                  1                      none                compare bit
``TIEHIx1_ASAP7_75t_R``    1                  2                                          ties of the cluster
``TIELOx1_ASAP7_75t_R``    2                  3                                          ties of the cluster
=========================  =================  =====================  ==================  ==============================

A control register is a flip-flop of ``u_control_registers``, and the
distance runs from its centre to the centre of the bounding box of the
cluster's spare cells. The spare stage places the plain mix of each
cluster first and adds the extra cells round the same point where that
distance is at most 21 um, 1 um beyond the bar, because the legalizer moves
the registers after the tree. The extra flip-flops are ``flop_2`` and
``flop_3`` and the extra gates ``gate_12`` to ``gate_18``, so the plain
cells keep their names, and the table of spares marks each cluster of the
control-register mix.

The flip-flop is the scan flip-flop of the flow, in LVT, since the flow
places no flip-flop of another threshold. It has one output, QN, and no
reset pin, so QN is the inverse of D while SE is low. The gates are RVT,
like most of the function's cells, because a metal-only change cannot
alter a threshold.

The clusters stand on a regular grid, one at the centre of each tile of 8
columns and 5 rows of the core, so the grid follows the outline. In the
core of release 1.5::

    pitch x  = W / 8 = 123.714 / 8 = 15.464 um
    pitch y  = H / 5 =  82.350 / 5 = 16.470 um
    distance = (15.464 + 16.470) / 2 = 15.97 um

A point of a tile lies at most that Manhattan distance from the tile's
centre, so without macros every cell lies within 15.97 um of a cluster. In
the plan of release 1.5 eleven of the 40 grid points fall on a macro or its
1 um halo: three on History A (x0y2 to x0y4), three on History B (x1y0 to
x1y2), two on the path table (x1y4 and x2y4) and three on the hop schedule
(x7y0 to x7y2). Their clusters are placed on the nearest free sites, at the
macro's edge, so that the holes which the macros cut into the grid move to
their edges. On the final layout of release 1.5 every cluster lies within
5.40 um of its grid point, and the farthest cell lies 17.87 um from a
complete cluster (run R24).

Releases 1.2 to 1.4 had the grid of the 1.0 core, at a pitch of 15.9705 by
17.010 um (16.49 um without macros). Ten of its grid points fell on a
macro: three on History A, three on History B, one on the path table and
three on the hop schedule. With each cluster at its grid point or at the
macro's edge, the farthest cell position lay against the east halo of the
hop schedule, midway between rows 2 and 3 (111.4, 50.9 um from the core's
southwest corner), 16.8 um from the grid points of x7y2 and x7y3, which
left 3.2 um of the bar of 20 um for the spread of a cluster over its free
sites.

On that core a grid of 7 by 5 tiles (18.252 by 17.010 um, 17.63 um without
macros) was rejected. Its second column (x = 27.38 um) lay on History B in
all three lower rows, since the halo reached y = 43.0 um. With those three
clusters at the macro's west edge, the cells at its southeast corner lay
19.8 um from a cluster, and with them left out, 20.45 um (at 33.6, 16.9
um). Either way no room was left for the spread of a cluster.

Four bars hold the final routed layout of the base. The spares must take
between 1.5% and 3% of the placed cells, the spare cells alone against the
floor and the spare and tie cells together against the ceiling. Every
placed standard cell must lie within 20 um (Manhattan) of a complete
cluster, one that holds at least one unused spare flip-flop and an unused
gate of every kind of the mix. The placed cells are counted as the
cell-share check counts them, every placed cell but taps, fillers, decaps
and macros, less the spare and tie cells, which never count toward the
function. A cell's distance runs from its centre to the centre of the
bounding box of a cluster's spare cells. The share is judged on the final
layout alone, because the stages before the clock tree and its repair hold
fewer cells (23,552 after the spare stage of release 1.5, where the share
with the tie cells is 3.24%, run R24), and the spare check only reports it
there. The distance bar holds from the spare stage on.

Every cluster that lies within 20 um of a control register must hold at
least four unused spare flip-flops and two unused copies of each of AO21,
AO22, OA21, NAND2 and NOR2, from the spare stage on. From the clock tree
on, a cell of a free-running leaf of ``clk_core`` must also lie within 10
um of the cluster's centre, either the leaf's buffer or a flip-flop of the
function that it clocks. A free-running leaf is a net that ``clk_core``
reaches from its pin through buffers alone, with no clock gate on the way.
The bar of 10 um is the longest stub that the clock rule below allows on
any leaf.

The next table gives the figures of the final layouts of release 1.2 (run
R14), release 1.4 (run R21), release 1.5 (run R24) and release 1.6 (run
R28).

================================  ===================================  ============================================  ============================================  ============================================
Figure                            Release 1.2                          Release 1.4                                   Release 1.5                                   Release 1.6
================================  ===================================  ============================================  ============================================  ============================================
Spare cells                       645 (85 flip-flops, 560 gates)       619 (97 flip-flops, 522 gates)                628 (99 flip-flops, 529 gates)                628 (99 flip-flops, 529 gates)
Tie cells                         160                                  132                                           134                                           134
Placed cells of the function      28,101                               26,402                                        25,677                                        26,458
Share of the spare cells          2.30%                                2.34%                                         2.45%                                         2.37%
Share with the tie cells          2.86% (805 cells, 38 below the bar)  2.84% (751 cells, 41 below the bar)           2.97% (762 cells, 8 below the bar)            2.88% (762 cells, 31 below the bar)
Complete clusters                 40                                   40                                            40                                            40
Worst distance                    17.47 um                             17.52 um                                      17.87 um                                      16.25 um
Safe clusters                     22                                   23                                            30                                            25
Control-register clusters                                              6, 0.27 to 15.74 um from a control register   7, 0.67 to 19.71 um from a control register   7, 1.13 to 18.58 um from a control register
Nearest free-running leaf                                              1.00 to 4.45 um                               0.67 to 6.61 um                               0.73 to 7.67 um
================================  ===================================  ============================================  ============================================  ============================================

Each tie cell drives up to 16 inputs, against 12 in release 1.2, so that
the control-register mix fits under the bar. On release 1.2 the worst
distance lay above the 16.8 um of the grid points because the cluster
centres sit off them, by 2.5 and 2.8 um for x1y4 and x2y4 beside the worst
cell (31.9, 69.5 um). On release 1.4 the worst cell was a port buffer at
the south edge (98.7, 2.3 um), 17.52 um from x5y0, and on release 1.5 it is
the flip-flop ``reg_ack`` of the register port at the south edge (82.00,
2.57 um), 17.87 um from x4y0. On release 1.6 it is a hold buffer at (94.80,
67.64 um), 16.25 um from x6y3. A safe cluster is one that can lose a kind
while every cell still lies within 20 um of a complete cluster, and the
spare check lists them for every layout. The control-register clusters of
release 1.5 are x2y1, x2y2, x3y1 to x3y3, x4y1 and x4y2, where the
placement of the 1.4 netlist in the 1.5 floorplan put the control
registers, and release 1.6 has the same seven. Those of release 1.4
were x4y1, x5y0 to x5y2, x6y1 and x6y2,
where section 13.4 had expected x5y1 to x5y3 and x6y1 to x6y3 from the
1.2 placement.

A later change in the control registers clocks its spare flip-flops from a
free-running leaf and stitches them behind a flip-flop of the same leaf,
so that no scan hop crosses leaves (DR-42). After the tree is built, the
clock-tree stage looks for a cell of a free-running leaf within 8 um of
each control-register cluster, 2 um inside the bar for the legalizer.
Where there is none, the flip-flops of the nearest free-running leaf that
lie closer to the cluster than to that leaf's buffer move to a new buffer
of the same master beside the cluster, on the same parent net, and the
timing repair and legalization that follow take it in. The buffer is
``clkbuf_leaf_x<i>y<j>_clk_core`` and its net
``clknet_leaf_x<i>y<j>_clk_core``. On the final 1.5 layout (run R24) the
stage added three such leaves, for x2y1, x3y1 and x4y1, each a BUFx8 with
one flip-flop, and the tree kept 255.7 to 285.8 ps of insertion delay with
a skew of 30.1 ps at SS and 146.5 to 169.8 ps with 23.3 ps at FF. On the
final 1.4 layout (run R21) it added two, for x5y0 and x6y1, each a BUFx8
with one or two flip-flops, with 263.4 to 292.2 ps and a skew of 28.8 ps at
SS and 151.5 to 177.7 ps with 26.2 ps at FF. On a
trial build with three such leaves, the three buffers drew 17.1 uW at TT,
13.1 uW of it their internal power and the rest the switching of their
nets, whose pins and part of whose wire the old leaves drove before, so an
added leaf costs about 5 uW, idle included. The extra spare flip-flops keep
their clocks tied and draw no clock power.

Each input of a spare is tied to the value that does not control its term,
the inputs of an AND term high and all others low. A spare used with fewer
inputs than it has then keeps the rest on their tie nets. Where a whole
term of an AND-OR or OR-AND spare goes unused, its tied inputs would fix
the output, so one input of that term moves to the cluster's tie net of
the opposite value: A1 of an AO21 used as a buffer of B and B1 of an AO22
used as an AND2 of A1 and A2 go to a tie-low net, and A1 of an OA21 used
as a buffer of B goes to the tie-high net. In a cluster of the plain mix
the two tie-low cells drive 26 of their 32 inputs and the tie-high cell 11
of its 16, in column 7 the two tie-low cells drive 30 of 32, and in a
control-register cluster the tie-low cells drive 42 of 48 and the tie-high
cells 20 of 32. This leaves room for these moves, at most two to a tie-low
net and one to a tie-high net in the plain mix and four and two in the
control-register mix. CLK, D, SE and SI of a spare flip-flop are tied low,
so it is on no scan chain and no clock tree. Every cluster has its own tie
cells, and each tie cell drives at most 16 inputs of its cluster on a net
of its own. A tie net therefore stays
within its cluster, and none is shared between clusters. Outputs are left
open.

The names share the prefix ``spare_``, as the next table gives, with i the
column from the west (0 to 7) and j the row from the south (0 to 4).

==================  ==============================================================
Object              Name
==================  ==============================================================
Cluster             ``spare_x<i>y<j>``
Spare flip-flop     ``spare_x<i>y<j>_flop_<n>``
Spare gate          ``spare_x<i>y<j>_gate_<n>``
Tie cell            ``spare_x<i>y<j>_tie_high_<n>``, ``spare_x<i>y<j>_tie_low_<n>``
Tie net             ``spare_x<i>y<j>_high_<n>``, ``spare_x<i>y<j>_low_<n>``
==================  ==============================================================

Every spare and tie cell is FIXED and dont_touch, and every tie net is
dont_touch, so that no later stage moves, resizes or buffers them. The
spare stage writes a table of every spare with its master, place,
orientation and the tie net of each input, and the spare check holds the
layout of each later stage and the final DEF to that table.

Spare flip-flops are counted apart from the function's. The gated-flop
share of section 12 and the SLVT share of section 16 are judged without
the spares, and the cell-share check also reports both with the spares
counted, the spare flip-flops as ungated. A tied clock pin is no clock
sink, so the clock-tree check leaves the spare flip-flops out of its sinks
and reports their number. The scan figures hold the function's flip-flops,
and the scan shift check reports the spare flip-flops apart, each with its
clock tied.

A metal-only change takes its cells from the complete clusters nearest the
logic it changes, and from the safe clusters first where its wires allow.
Each used input is cut from its tie net and wired to its function net, and
the output is wired to its loads, since every cell stays where it is. The
change releases dont_touch on each used cell and on its tie nets, and the
incremental route must keep the remaining loads of each tie net
connected, which LVS of the changed layout shows. The PDK's LEF carries no
antenna data and no diode cell, so the router's antenna check is empty on
this kit and judges none of the new wires.

A combiner change of the size of release 1.1 (7 flip-flops and 59 gates)
cannot be held within 20 um. On the layout of release 1.2, from the middle
of the combiner column (119.5, 42.5 um) four clusters (x7y1 to x7y3 and
x6y2) lie within 20 um, with 11 flip-flops and 56 gates, and from its east
edge only x7y2, so such a change
draws on 4 to 6 clusters, with wires of up to about 42 um. Such a wire adds
about 7.3 fF, which costs about 25 ps behind an AND2x2 and 47 ps behind a
NAND2x1 at SS, and about 5 ps more in the wire itself, against the register
budget of 625 ps (section 16). Four clusters (x5y2, x5y3, x6y2 and x6y3)
lie 8.1 to 19.8 um from the SATURATED bits of ERRORS in the control
registers, with 8 flip-flops and 56 gates against the 4 and 37 that release
1.1 took there.

A used flip-flop holds the value of its register, not the complement, so
that the equivalence check pairs it with the register of the synthesized
RTL, and D is the register's next value with QN its complement (corrected
in release 1.3, where the first form of this rule, D = NAND2(next,
reset_n), would have stored the complement). The synchronized reset of its
domain enters through an AND term, the AND2 or the B input of the OA21, D
= next and reset_n. A flip-flop that needs an enable of its own takes a
hold multiplexer (the AO22, or an OA21 with a NAND2) in front of D, because
the mix holds no clock gate.

The clock of a used flip-flop comes from the output of a fine gate or a
leaf buffer at the level of its neighbouring registers, never from a coarse
gate or from the trunk and H-tree above it. Wired to the output of the
combiner's coarse gate, a spare flip-flop of x7y2 received its clock at
195.2 ps against 311.8 ps for the latest sink, a skew of 116.7 ps (a
planted case at the clock-tree stage, SS). The leaf is chosen by its
measured insertion delay plus the delay of the added load, about 0.14 fF of
clock wire a um and 0.46 fF of pin. At SS an ICGx1 leaf moves its whole
group by about 5.2 ps a fF, an ICGx2 by 2.6, an ICGx3 by 1.8 and an ICGx8DC
by 0.8, so a 25 um stub (4.1 fF) takes an ICGx1 group about 21 ps later. A
stub of more than about 10 um, which would move an ICGx1 group by more than
the 10 ps reserve of section 15, therefore goes on an ICGx3 or stronger
leaf. The insertion and skew check is rerun on the changed layout, where it
counts each used flip-flop as a sink.

A used flip-flop is always stitched into a chain of its clock, because
the block is fully scanned. SE goes to a nearby ``scan_en`` buffer net, SI
to the QN of a neighbour on the chain, and the spare's QN to the SI of
that neighbour's old successor, all on metal. The scan shift check fails
on any clocked flip-flop that lies on no chain.

The bars of this section are bars on the base. Nine of the twelve kinds
have one cell in each cluster of the plain mix, so the first use of such a
kind outside the safe clusters leaves cells beyond 20 um. On release 1.2,
using the XNOR2 of x7y2, for example, left 71 cells (13.3 um2) beyond the
bar, the farthest 24.54 um from a complete cluster. Doubling those kinds in the
edge clusters would take the share with the tie cells over 3.5%. A
later release therefore lists its used spares, and the spare check, given
that list, holds the unused spares to the table, keeps each used one at
its master and place, and reports the share, the cells beyond 20 um and a
control-register cluster short of its mix rather than failing on them.

13.4 Metal-only changes
-----------------------

A change to a release whose base layers are taped out is made on its
routed layout with the spare cells of section 13.3 and nothing else. No
cell is added, removed, moved or resized, the changed nets are routed on
M5 and below, and V5 to M9 are held. The tie cells keep their places
while their nets change.

Release 1.3 was made in this way on the routed layout of release 1.2. It
added ACCESS_ERROR and ERROR_ADDRESS (Matelasse-CE interface, section 4)
with 91 spares (14 flip-flops and 77 gates) in the clusters x4y2, x5y1 to
x5y3 and x6y1 to x6y3, and routed 168 nets again against a goal of at most
200. Its flip-flops were clocked from the free-running leaves 21, 23, 24
and 25 of ``clk_core`` and took the address and write flag that the core
latches on ``clk_core`` (step 2 of interface section 3), so the change
added no crossing. At its commit 25a3799 the source tree held release 1.2,
and the 1.3 RTL, model and testbench were patches that make applied to a
copy of the source. A checkout of that commit therefore rebuilds the 1.2
base from RTL, holds its final DEF to the md5 of release 1.2 (e358fec8)
and then builds the change, as run R18 did. Section 19 gives its figures.
Release 1.4 is a new base from RTL whose source holds the 1.3 function,
release 1.5 is the 1.4 RTL laid out again in the outline of section
13.1, and release 1.6 is the same RTL synthesized and laid out for 800 ps
(section 20).

The seven clusters of release 1.3 spent every complete cluster around the
control registers and left 1,697 cells beyond 20 um of one, the farthest
33.45 um away (DR-41). A change of that size in the register block needs
about 14 flip-flops, so the next base should hold four flip-flops and
second copies of the AO21, AO22, OA21, NAND2 and NOR2 in each cluster
within 20 um of the control registers (x5y1 to x5y3 and x6y1 to x6y3),
with a free-running leaf of ``clk_core`` beside each.

Release 1.7 is again a new base from RTL, with the carrier tables of
section 21 and the outline of section 21.2. The next change is made on the
routed layout of release 1.7 with the scripts in eco/. The 1.7 base is
rebuilt by make from its source and scripts, and the base check holds its
final DEF to the md5 in the Makefile's BASE_DEF_MD5, so that the change
starts from the taped-out layout. The base is signed off at both speed
grades, so a change must close at 800
ps, where a register path has 540 ps (section 16) against 625 ps at 888.9
ps. Its estimate takes the spare delays that run R16 measured at SS, about
three times those of the cells' tables at light load, and its own sign-off
configurations judge both grades.
The changed RTL is synthesized with the script and constraints of the
base, and the equivalence check compares that netlist with the changed
layout. No stage of the base reads the change, so the change cannot reach
the base layers.
The stages in the next table carry the change onto the base, each from the
output of the one before.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Stage
     - Script
     - Work
   * - Cone extraction
     - ``eco/patch_cells.py``
     - Compares the synthesized netlist of the changed RTL with the
       netlist of the routed 1.5 base, and reports every register that
       the base lacks with its fan-in cone and every register of the base
       that reads more.
   * - Spare map
     - ``eco/spare_map.py``
     - Holds the logic of the change written on the nets of the 1.5 final
       DEF in the kinds of the mix, and maps each of its cells onto a spare
       of the spare table. It writes the spare, the cluster and every wired
       pin of each cell, the base pins that move to a new net and the
       splice point of each used flip-flop, with an estimate. It fails
       where its flip-flops differ from the new registers of the cone
       report, where a cluster has no free cell of a kind, and where a net
       that the change loads, cuts or moves runs above M5 in the base.
       make compares the map with its committed copy.
   * - Connect
     - ``eco/connect.tcl``
     - Reads the routed database of the 1.5 base, cuts each used input
       from its tie net, releases dont_touch on the used cells and their
       tie nets, and wires the spares and moved pins of the map. It takes
       the cell and net states from eco/change_log.tcl, fails if a cell
       was added, removed, moved or resized, and removes and lists the
       wires of every changed net.
   * - Route
     - ``eco/route.tcl``
     - Routes the changed nets alone on M2 to M5 in a scratch session that
       holds every other net as fixed special wiring, because the router
       moves wires of nets that it was not asked to route, even where
       they are fixed.
   * - Splice
     - ``eco/splice.py``
     - Puts the routed changed nets into the connected DEF in the base's
       pin order, so every other wire stays as it was.
   * - Finish
     - ``eco/finish.tcl``
     - Writes the final database, DEF and netlist of the change. The GDS
       is merged from that DEF.

The logic of a change belongs to that change, because it names the nets
of one base layout, so each change writes its own. The changed layout is
signed off with the locked limits in a configuration of its own. Its frozen
table holds the ports, the pins and their order, the outline, the base
layers, the clock tree and V5 to M9, and its goals allow no cell to be
added, removed, moved or resized and bound the nets routed again.

A test change, which belongs to no release, keeps the cone extraction, the
spare map and the stages of the change in use on the current base. It adds
bits 13:11 of a scratch register at control address 0x007, written from the
write data and read back, on the nets of the 1.7 final DEF. Every existing
net that it loads or moves must lie on M5 or below. On this layout the
write-data nets of bits 10:8, which the 1.6 change used, run on M6 or M7 in
both polarities, and the bits that pass are 0, 5 to 7, 11 to 16, 19 to 21,
24, 27 to 29 and 31, so the change takes 13:11. The write flag and address
bit 3 run on M6 or M7 in their own polarity, so the decode takes the true
write flag and the base's AND3 of address bits 5:3. The logic names the base
only by pins of registers that synthesis keeps, and finds that AND3 as the
one cell of its kind on those nets, since a new synthesis of the same RTL
numbers its gates afresh. ``make check-eco-names`` synthesizes the RTL again
as the base is and with the constraints of the other grade, which numbers
the gates apart, and requires every name in both netlists. The decode and
the gates of bits 11 and 12 stand in x3y1 beside the address registers, and
the three flip-flops and the gates of bit 13 in x3y2, on the free-running
leaf 31 with stubs of 2.1 to 3.7 um, since the nearest leaf of x3y1 has its
scan enable on M6 or M7. The change takes 23 spares, 3 flip-flops and 20
gates, routes 48 nets again (23 new, 16 existing and 9 tie nets) on M5 and
below, and leaves x3y2 complete in the plain kinds and no cell beyond 20 um
of a complete cluster. Neither x3y1 nor x3y2 then holds the control-register
mix, so a later change in the register block takes the other five
control-register clusters. ``make eco-test-change`` maps, connects, routes and finishes it on
the routed base and times it at 800 ps with the sign-off command's slack
check on the changed DEF. Run R31 gives its figures.

Release 1.3 showed three points that the next change keeps.

* A flip-flop that must see events while the gated leaves are off takes a
  free-running leaf, as the flag of release 1.3 did. On its stubs of 3.7
  to 29.9 um each leaf took at most one pair on a stub of more than 20 um.
* Each pair of used flip-flops joins the scan chain behind a functional
  flip-flop of its own leaf whose output net lies below M6. That
  flip-flop's output drives the first spare's SI, the second spare's QN
  drives the old successor's SI, and both take that flip-flop's scan
  enable net. The map gives each splice point, and its generator takes no
  flip-flop twice (DR-46). A hop across two leaves missed hold by 14.1 ps
  at FF in the first trial (DR-42). Chains 4 and 5 grew from 802 to 806
  and from 803 to 813 flip-flops.
* The weak spare gates took about three times the delay at SS that the
  first 1.3 estimate allowed, so the estimate of a change should time
  every path that its cells lengthen, not only those into its new
  registers. The first 1.3 trial kept +16.6 ps on the read select path
  until the decode was cut to three gates behind the address register
  (DR-43).

The estimate before the first 1.3 run (run R16) counted 85 cells, 85 new
nets with 820 um of half perimeter, 52 existing nets that gain or lose a
pin and 28 tie nets whose loads change, so 165 nets routed again. The
change ended at 91 cells and 168 nets, with its new endpoints at +192 ps
of setup or more at SS and +16.5 ps of hold or more at FF (run R16c), and
the worst paths of the block were those of release 1.2.

14 Power grid
=============

The supply mesh uses M8 (horizontal) and M9 (vertical), with VDD and VSS
straps alternating, and its M9 straps are the supply pins of the block. The
standard cells' M1 rails, doubled on M2, connect to the mesh through via
stacks. The macros' M4 supply pins are reached by straps over the macros.

The straps of each layer are spread evenly over the core from the outline.
On each layer VDD and VSS alternate at a half pitch of at most 5.4 um, the
10.8 um pitch per net of releases 1.0 to 1.4, with the first strap at m
from the core's low edge and the last at most m from its high edge (m is
4.0 um on M9 and 2.0 um on M8). For a core edge L the count and pitch are::

    straps  = ceil((L - 2 m) / 5.4) + 1
    pitch   = 2 (L - 2 m) / (straps - 1), rounded up to 0.008 um

For the core of release 1.5 this gives 23 M9 straps (12 VDD, 11 VSS) at a
pitch of 10.520 um and 16 M8 straps (8 of each net) at 10.448 um, against
23 and 16 at 10.8 um on the 1.4 core. The M7 straps under each M9 strap
follow the M9 pitch. Each macro has a grid of its own for both nets, M5
straps across its M4 supply pins and M6 and M7 straps above them, joined to
the M8 straps. The M9 straps, at a pitch wider than the narrower macros,
can pass over a macro with one net alone, so a macro takes both nets from
M8, whose pitch brings at least one strap of each net over every macro (the
lowest, a store, is 16.8 um high against 10.448 + 1.6 um). The block
draws about the power of release 1.4 on about 6% less area, and the
denser straps take up part of the higher current density.

The static drop must be at most 2% on each rail (12.6 mV at 0.63 V). The block
is flat, so the whole budget belongs to this level. The analysis takes 4 mW for each
single-port macro, 3 mW for each 1R1W macro and the standard-cell power of the
full-load run. The macros alone draw 28 mW, about 44 mA at 0.63 V. Each
speed grade is analysed at the power of its own full-load run. On release
1.6 the worst drop is 1.31% at 1.125 GHz and 1.45% at 1.25 GHz, both on VSS
at a leaf buffer just east of coefficient store 3, whose rows take VSS from
the M9 strap 8.5 um further east since the nearer strap stands over the
store column (run R28).

15 Clocking
===========

``clk_core`` enters at the southwest corner, far from most loads. A trunk on
the upper signal layers carries it to the middle of the core, where an H-tree
feeds the two lane bands and the east column. The coarse gates sit on the
trunk's taps at the top of the H-tree, so that idle stops most of the tree as
well as the registers. Fine gates sit below them, close to their registers.
``clk_reg`` enters on the south edge and feeds a small separate tree near the
register port.

At SS the insertion delay of ``clk_core`` must be at most 350 ps and its skew
at most 80 ps at each sink, flip-flops, gates and macro clock pins included.
The skew is held both as the spread of late arrivals and as the spread from
the earliest early arrival to the latest late one, at SS and FF in both
modes; for ``clk_reg`` both are reported without a limit. The insertion cap and the gating pull in opposite directions, because each gate
adds a stage. The next table gives the planned split of the 350 ps for a
register behind a coarse and a fine gate, with low-threshold gates.

==========================================  ===============
Stage                                       Delay (ps)
==========================================  ===============
Pin to coarse gate clock pin (trunk)        165
Coarse gate                                 60
Lower H-tree levels                         55
Fine gate and leaf buffer                   60
Total, with 10 ps spare                     340
==========================================  ===============

A coarse gate's clock therefore arrives about 175 ps before that of its
launching registers, which shortens the enable path of the gate (section 16).

16 Timing budgets
=================

The RTL is pipelined to three budgets for logic and wire at SS, counted before
the 5% data derate. The next table derives them from the period of each
speed grade (section 20). The clock OCV term is 5% of about 260 ps on each of
the launch and capture branches below their common point. The setup term
includes the scan multiplexer, and the gate's early clock takes the place of
the skew.

========================================  ==============  ==============  ==============
Term (ps), 1.125 GHz / 1.25 GHz           Register path   SRAM path       Gate enable
========================================  ==============  ==============  ==============
Period                                    888.9 / 800     888.9 / 800     888.9 / 800
Setup uncertainty                         -27             -27             -27
Skew, or the gate's early clock           -80             -80             -175
Clock OCV below the split                 -26             -26             -26
Launch clock-to-output, derated           -66             -252            -66
Setup of the capture register or gate     -34             -34             -43
Left for the derated data path            655.9 / 567.0   469.9 / 381.0   551.9 / 463.0
Budget, divided by 1.05                   625 / 540       448 / 363       525 / 441
========================================  ==============  ==============  ==============

The SRAM budget rests on the derated macro figure of section 8 and is an
estimate. The enable path of a gate loses its wire as well. Each input port
goes straight to a flip-flop and each output port comes from one, so the port
budgets (Matelasse-CE interface, section 1) are spent on wire and buffers
alone. At 800 ps an output leaves 800 - 27 - 356 = 417 ps after derating,
or 397 ps before it, counted from the mean clock arrival, for the launching
flip-flop's lateness against that mean, its clock-to-output and the wire to
the pin. SLVT cells may make up at most 25% of the cells.

17 Scan
=======

All flip-flops are scan flip-flops. Eight chains are stitched by location
after global placement. Chains 0 to 6 hold the ``clk_core`` flip-flops, and
chain 7 holds the ``clk_reg`` flip-flops, so no chain crosses a clock domain and
no lockup latch is needed. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``, and the seven core chains are balanced. In the RTL the scan
outputs are tied low and the scan inputs are unread, and the flow rewires them.
The spare flip-flops of section 13.3 stand on no chain until a change uses
them.

The eleven flip-flops that release 1.1 adds are scan flip-flops too. The ECO
puts each one into the chain of the register beside which it is clocked,
just ahead of that register, so the chains of release 1.1 are longer by
the flip-flops they received and no longer balanced to one flip-flop
(section 19).

``scan_en`` is the test enable of each clock gate and gets a buffer tree. In
``shift`` both clocks run at 10 ns and the resets are held deasserted.

18 Test plan
============

The self-checking testbench is written from this specification by another
author than the RTL's and compares all outputs with the bit-exact reference
model. It has the runs named in the next table, and the rest of the targets are
measured by sign-off or by project scripts.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Requirement
     - Run or check
   * - Throughput of 8 cycles and 32 taps a sample, latency, ``swap_cycles``
     - ``workload`` (its four FIGURE lines and the locked goals)
   * - Full-load activity for power
     - ``workload``
   * - Partial load (antennas 0 and 1, paths 0 to 3), operands held still
     - ``partial`` (power run)
   * - Operands of disabled taps and lanes held still, lane sums of
       antennas without an enabled tap held, history registers held while
       their gate is closed, memories used only in their slots, requests
       cleared by the core reset, disabled antennas at zero
     - RTL assertions in every run, each with a planted fault (project
       script)
   * - Idle, clocks stopped, outputs at zero
     - ``idle`` (power run)
   * - Each reset alone and together at 40 ns, in mid-traffic, in each cycle
       of a register transfer, an access in the first cycle after the reset
     - ``reset_core``, ``reset_reg``, ``reset_both``
   * - Delays 0, 1, 2 and 255, the pre-step zero rule, the latency of
       each of the 32 taps (one path at a time at delay 0, an impulse
       that each antenna field must carry at edge n+20 and at no other
       output)
     - ``delays``
   * - Bank swap, back-to-back swaps, short steps, a late strobe, START
       during a fill, enables changed between hops, ANTENNA_ENABLE and
       PATH_ENABLE writes that take effect at W = E-2, E-1, E and E+1
       around the swap edge E (Matelasse-CE interface, section 8)
     - ``swaps``
   * - Formats, CORDIC at full-scale gains and quadrant boundaries, rounding
       and saturation
     - ``arith``
   * - TABLE set at 800 ps: 48 hops on 48 channels of one geometry snapshot,
       with delay words of 156.25 MS/s on every antenna, each tap against
       the model and against the phase and size of its own delay (from
       release 1.7, DR-69)
     - ``arith``
   * - CARRIER written before and after START, during fills, at W = E-2 to
       E+2 around the swap edge E, and back to 0 while a step plays (from
       release 1.7)
     - ``swaps``
   * - CARRIER's reset value, unused bits and read-back, its neighbouring
       addresses as unmapped, TABLE kept through a register reset and
       cleared by a core reset (from release 1.7)
     - ``registers``
   * - A failed access across which a register reset falls, at about 24
       timings: ACCESS_ERROR and ERROR_ADDRESS hold the access together or
       not at all, as the core served it, and a later failure is captured
       (from release 1.7)
     - ``reset_reg``, ``reset_both``
   * - Register map, errors, path-table halves, register accesses against
       the engine and the sequencer, path-table reads across the release
       wait and the first reads of a fill
     - ``registers``
   * - ACCESS_ERROR and ERROR_ADDRESS: each kind of failed access alone, the
       first failure kept over later ones, clearing and recapture, reads
       and writes of 0x006, values after the core reset and accesses
       refused in it, a reset swept across a failed access, failed accesses
       and reads in each sample slot of a running schedule with every
       output, latency and swap figure equal to the run without them, and
       a wrap of the schedule pointer (from release 1.3)
     - ``registers``
   * - ``adc_valid`` off its slot or missing within a step
     - ``samples``
   * - SATURATED bits from I and Q of each antenna at both signs, sums at the
       rounding boundaries, disabled antennas with held saturating sums and
       full-scale gains, clearing each bit alone, a saturation at the edge
       of the clearing write and one edge before it, the core reset in
       mid-traffic, a saturation in the sample of a bank swap (from
       release 1.1)
     - ``saturation``
   * - No control output unknown after reset
     - four-state simulation (project script)
   * - All scan chains shift
     - scan shift simulation (project script)
   * - Insertion delay, skew, SLVT share, gated flip-flops, power ratios
     - project scripts on the routed design and the three power runs
   * - Timing in both modes, port budgets, IR drop, DRC, LVS, equivalence,
       clock crossings
     - sign-off
   * - Outline, keep-outs, pin sides, macro orientation, chains, layers
     - floorplan check in CI

The runs do not aim at the wait of a register access behind a fill, which one
host cannot make long, nor at scan mode, which the scan shift simulation
covers. The Matelasse-CE interface, section 4, gives the edges at which
LATE_STROBE and SAMPLE_ERROR are set, but no run places a clearing write at
them: ``registers`` sweeps a clear of SAMPLE_ERROR across an off-slot
``adc_valid`` and checks only that the outcome changes once, from cleared to
set, so the priority of the new error is not shown for those bits. For
SATURATED the bench places the sample and the clearing write from the write
timing of the Matelasse-CE interface, section 3, and shows the priority (from
release 1.1).

The placed enable writes of ``swaps`` showed that the 1.1 text of the
Matelasse-CE interface, section 8, gave the new value for a write that takes
effect at W = E-1, where the RTL of every release shadows the old one. The
hop sequencer copies ANTENNA_ENABLE and PATH_ENABLE at edge E-1, the edge
after the strobe edge s, and the input port takes that copy at E, so a write
that takes effect at E-1 or later waits for the next swap. The RTL is kept,
and the interface now gives the new value for W up to E-2 and the old value
from E-1 on (release 1.2, DR-40). The bench accepts exactly that.

The mutant check of the sign-off command draws 30 mutants over all modules
and 20 more in control logic, and must catch 26 and 14 of them. A second
draw with seed 3 was run beside it for review. The next table gives both
draws on the release 1.2 RTL, before and after the tap-latency case of
``delays``, the placed enable writes of ``swaps``, the placed path-table
reads of ``registers`` and the assertions of this section. On the release
1.1 RTL the two draws gave 27 of 30 and 17 of 20, and 24 of 30 and 17 of
20.

==========  =====  ======================  ======================  ==========
Draw        Seed   Before the cases        After the cases         Bar
==========  =====  ======================  ======================  ==========
Sign-off    none   27 of 30, 17 of 20      27 of 30, 17 of 20      26, 14
Review      3      24 of 30, 16 of 20      25 of 30, 18 of 20      26, 14
==========  =====  ======================  ======================  ==========

On the release 1.3 RTL the sign-off draw first caught 26 of 30 and 17 of
20. Its new survivor dropped bits 15:13 of the STATUS pointer, which no
run had advanced past entry 31, and a wrap of the pointer through 34
entries in ``registers`` now catches it, so the draw catches 27 of 30 and
17 of 20 with the six survivors of release 1.2 (mutants 7, 17 and 19 over
all modules, 92, 98 and 105 in control logic). The review draw was not run
on the 1.3 RTL. Coverage on the 1.3 RTL is 99.78% of lines and 99.19% of
branches, as on release 1.2.

On the release 1.4 RTL the sign-off draw catches 27 of 30 and 17 of 20,
with survivors 7, 17 and 19 over all modules and 96, 98 and 108 in control
logic, and the review draw catches 25 of 30 and 19 of 20, with survivors
5, 10, 21, 24 and 31 over all modules and 108 in control logic. Two of
them are new with the shorter lane pipeline: the load condition of the
product stage's flags stuck at 1 and the reset value of a lane's run
count. Coverage on the 1.4 RTL is 99.78% of lines and 99.20% of branches.

The review draw stays below the bar of 26 over all modules, because its
five remaining survivors there change no port. One of its control mutants,
the lane-sum condition of lane 1 stuck at 1, is proved equivalent in some
runs and left undecided after its minute in others, so that count can move
by one.

On the release 1.7 RTL, with the cases of CARRIER, the sign-off draw
catches 27 of 30 and 17 of 20, with survivors 7, 17 and 19 over all modules
and 97, 99 and 109 in control logic, and the review draw catches 25 of 30
and 18 of 20, with survivors 5, 10, 21, 24 and 31 over all modules and 94
and 108 in control logic (run R31, and beside it the review draw on commit
343772b, whose RTL and testbench are those of the run). Each is a mutant of the
next table, where its reasoning is given. No test that catches one of them
is known, but no proof or committed test shows that none exists, so the
review draw stays at 25 of 30 and the item stands open.
Coverage on the 1.7 RTL is 99.78% of lines (898 of 900) and 99.21% of
branches (376 of 379), with both values of TABLE reached. On the 1.8 RTL,
whose parameterized source counts four more lines and four more branches,
the base's coverage is 902 of 904 lines and 380 of 383 branches, with the
same two lines and three branches missed.

The derivative's testbench is the base's, compiled with the define
``MATELASSE_H512`` (its design file's bench define), under which it
instantiates ``matelasse_h512`` and gives the model a depth of 512 and 9.23
delays. Every base case runs on it, and its own cases add, inside the
same twelve runs, paths of 255, 256, 257, 282, 300, 510 and 511 samples in
a step of 1,300 samples (the count saturating at 512, the pointer wrapping
through both macros of each copy), a step that starts with delays of 300,
511 and 256 while the history holds the last step's samples, hops that move
paths across the macro boundary, the 1.25 GHz phase case at 282 to 511
samples, and each reset 600 to 700 samples into a step with delays up to
511. The runs that drive delays of 256 or more print ``FIGURE
path_delay_ns``, the longest delay checked at an output, 3,270.4 ns. On the
derivative the sign-off draw catches 27 of 30 and 18 of 20 and the review
draw (seed 3) 27 of 30 and 17 of 20, and coverage is 923 of 925 lines and
392 of 395 branches (run R34). Running the bench at 800 ps also showed two
faults of the bench itself, which the 1.7 bench had never run at that
period: the ``registers`` case dropped a failed access whose transfer met a
swap, and 9.23 words of 256 samples or more overflowed a 32-bit integer.
Both are mended, and the base's run logs are unchanged by the fixes. The testbench of
release 1.6 on the same RTL reached 896 lines and 374 branches, without the
CARRIER register and table 1.

The next table gives each survivor of either draw and its fate. Where a
survivor changes no port, an RTL assertion states the rule that it breaks,
and its planted fault in tests/cases/assertion_faults.tsv shows the
assertion firing while every bench check still passes. The mutant check
simulates the RTL without its assertions, so these mutants still count as
survivors there.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Mutant
     - Draw
     - Fate
   * - Lost reset of the step's sample depth (input port)
     - both
     - No port. After a core reset no step is active, and the swap that
       starts the next step clears the depth before a sample is taken.
       Assertion ``step_cleared``.
   * - Lost reset of the control access flag (table access)
     - sign-off
     - No port. The flag differs only while the core reset is asserted,
       when the control registers' own reset wins, and the next access
       loads the response again before it is read. Assertion
       ``access_cleared``.
   * - Slot flag stuck at 1 in the multiplier pipeline (operand stage of
       lane 2, product stage of lane 0; the final-add stage of lane 0 in
       releases up to 1.3)
     - sign-off, review
     - No port. In sustained traffic the flags are high in every cycle
       anyway, and otherwise the lane sum reloads only after the combiner
       has taken it. Assertion ``sum_slots``.
   * - History read enable stuck at 1 (copy A)
     - sign-off
     - No port. The memory reads in every cycle, and the lanes load only
       in their slots. Assertion ``history_read``.
   * - Fill-expected flag of the sequencer stuck at 1
     - sign-off
     - Equivalent. Outside the cycles of a START every fill-done pulse
       already finds the flag set, and in those cycles START wins over the
       pulse in ``bank_ready``. Assertion ``fill_awaited`` states that
       invariant, which the mutant cannot break.
   * - History clock gate enable stuck at 1 (copy A)
     - review
     - No port. While copy A has no enabled path, only its read address
       changes, and it is formed again before the next read. Assertion
       ``history_still``.
   * - Tap sequencer that never stops (lane 0 stuck at 1, and the stop
       test of lane 3 with bit 2 of the tap index stuck at 0)
     - review
     - No port. The taps after the eighth are cut off by the next start
       in sustained traffic, or frozen by the lane gate and overwritten by
       the next sample's taps before any lane sum that the combiner
       reads. Assertion ``store_read``.
   * - Load condition of the product stage's tap and antenna flags stuck
       at 1 (lane 2, release 1.4)
     - sign-off
     - Equivalent. The flags take the partial stage's flags, which change
       only in the edge of an operand slot, and the product stage loads
       them in the next edge in both versions. Assertion
       ``product_flags`` states that invariant, which the mutant cannot
       break.
   * - Reset value of a lane's run count with bit 2 set (lane 2, release
       1.4)
     - review
     - No port. The lane gate stays open for four edges after the reset
       while the run count counts down, and no other register of the
       drained lane changes. Assertion ``lane_still``, which takes the run
       count among the registers that must hold.
   * - Read-stage enable reset to 1 (lane 2)
     - review
     - No port. After a reset the lane's first edge loads the multiplier
       once without a slot flag, and that product is never added.
       Assertion ``partial_still``.
   * - Antenna-active flag of the product stage stuck at 1 (lane 1)
     - review
     - No port. The lane sum of an antenna without an enabled tap loads
       zero instead of holding, and the combiner leaves that antenna out.
       Assertion ``sum_held``.
   * - Lane-sum load condition stuck at 1 (lane 1)
     - review
     - Equivalent where the combiner takes the sums
       (``make proof-lane-sum``). The mutant also loads the lane sums in
       reset, between samples and in the cycle of an antenna without an
       enabled tap, but the proof shows them equal to the original's at
       every edge at which the combiner adds them.
   * - Path-table read data loaded in every engine cycle
     - review
     - Caught by ``registers``: a read accepted in the cycle before the
       engine's first read of a fill returned the fill's word.
   * - Shadow of PATH_ENABLE taken one edge early (strobe condition
       inverted)
     - review
     - Caught by ``swaps``: a PATH_ENABLE write that takes effect at
       W = E-2 was not shadowed.

19 Implementation figures
=========================

The next table records the figures that the implementation has fixed, each
with the run or source that gave it. Trial placement run R01, with its
synthesis, was made at four lanes on the RTL before the last changes to the
engine and the sample pipeline, and gave the lane decision below. The other
figures are those of the signed-off layout of run R08.

=========================================  ==============================================  ==============================
Figure                                     Value                                           Source
=========================================  ==============================================  ==============================
``NUM_LANES``                              4                                               decision below
Synthesized cells at the trial             24,964, of them 5,622 registers                 run R01, synthesis
Placed cells at the trial                  26,237, and 2,290 tap and end cells             run R01, placement
Cells of one tap lane                      about 3,550                                     run R01, synthesis
Synthesized cells                          24,225, of them 5,750 registers                 run R08, sign-off
Inferred clock gates                       273, at most 32 bits each                       run R08, synthesis
Standard-cell and macro area (um2)         4,678 and 1,823                                 run R08, sign-off
Core outline W x H (um)                    127.764 x 85.050                                run R08, floorplan
Die outline W x H (um)                     132.084 x 89.370 (11,804 um2)                   run R08, sign-off
Placed cells after the tree and repair     28,272                                          run R08, sign-off
Utilization of the routed layout           60.4%                                           run R08, sign-off
Share of flip-flops behind gates           98.99% (5,692 of 5,750)                         run R08, own check
SLVT share of cells                        7.74%                                           run R08, own check
Scan chain lengths                         808 x 4 and 809 x 3 on clk_core, 91 on clk_reg  run R08, scan stitch
Last write of a fill after its start       56 cycles                                       RTL (section 7.2)
Last write of a fill after the swap edge   67 cycles                                       RTL (section 7.2)
Wait of a path-table register access       at most 35 cycles                               RTL (section 7.2)
Swap edge E after the strobe edge s        s+2                                             every testbench run
=========================================  ==============================================  ==============================

The sizing rule of the plan moves ``NUM_LANES`` one step when the placed count
lies further from 48,000 than the count of one lane. At 26,237 placed cells the
gap is 21,763 cells, about six lanes, so the rule asks for five lanes. Five
lanes need eleven macros, with a third history copy, a fifth coefficient store
and a second path-table macro for 160 words. The requirements give eight SRAM
macros, a history copy for each lane pair (two in all) and a 128x64 path table.
Five lanes would also leave the placed count about 16,500 cells short of
48,000, so no lane count from 3 to 5 reaches the planned size. The design therefore keeps four lanes,
and the planned size is corrected to the measured count. The 48,000 cells
remain the figure of the requirements, and the README reports the placed
count against it.

Release 1.1 is an ECO on the routed layout of run R08, and its figures come
from sign-off run R11 of the ECO layout. The next table gives those that
differ from release 1.0.

=========================================  ==============================================  ==============================
Figure                                     Value in release 1.1                            Source
=========================================  ==============================================  ==============================
Synthesized cells of the patched RTL       24,604, of them 5,761 registers                 run R11, synthesis
Cells added by the ECO                     107 (11 flip-flops, 96 gates), none removed     run R11, sign-off
Placed cells after the ECO                 28,379                                          run R11, own check
Share of flip-flops behind gates           98.92% (5,699 of 5,761)                         run R11, own check
Scan chain lengths                         808 x 4, 809, 813 and 816 on clk_core, 91 on    run R11, scan shift
                                           clk_reg
=========================================  ==============================================  ==============================

Release 1.2 is a new base layout from RTL. It removes the delay-match
register for path 1 from lanes 0 and 2 (section 6.1) and places spare
cells (section 13.3), and its figures come from sign-off run R14. The next
table gives those that differ from release 1.0. The placed count, the
gated share and the SLVT share leave the spare and tie cells out.

=========================================  ==============================================  ==============================
Figure                                     Value in release 1.2                            Source
=========================================  ==============================================  ==============================
Synthesized cells                          24,434, of them 5,709 registers                 run R14, sign-off
Inferred clock gates                       271                                             run R14, synthesis
Standard-cell and macro area (um2)         4,729 and 1,823, the spares included            run R14, sign-off
Placed cells after the tree and repair     28,101                                          run R14, own check
Spare cells and tie cells                  645 (85 flip-flops, 560 gates) and 160          run R14, spare check
Share of the spare cells                   2.30%, 2.86% with the tie cells                 run R14, spare check
Worst distance to a complete cluster       17.47 um                                        run R14, spare check
Utilization of the routed layout           60.9%, the spares included                      run R14, sign-off
Share of flip-flops behind gates           98.91% (5,647 of 5,709), 97.46% with spares     run R14, own check
SLVT share of cells                        9.04%, 8.79% with the spares                    run R14, own check
Scan chain lengths                         802 x 3, 803 x 4 on clk_core, 91 on clk_reg     run R14, scan shift
=========================================  ==============================================  ==============================

Release 1.3 is the metal-only change of section 13.4 on the routed layout
of release 1.2, and its figures come from sign-off run R17 of the changed
layout. The next table gives those that differ from release 1.2. A used
spare counts as a cell of the function.

=========================================  ==============================================  ==============================
Figure                                     Value in release 1.3                            Source
=========================================  ==============================================  ==============================
Synthesized cells of the 1.3 RTL           24,101, of them 5,723 registers                 run R17, sign-off
Spare cells used                           91 (14 flip-flops, 77 gates) in 7 clusters      run R17, spare map
Cells added, removed, moved, resized       0, 0, 0, 0                                      run R17, sign-off
Nets routed again                          168 (goal at most 200)                          run R17, sign-off
Placed cells of the function               28,192, the used spares included                run R17, own check
Spare cells left                           554 (71 flip-flops, 483 gates)                  run R17, spare check
Share of the spare cells                   1.97%, 2.53% with the tie cells                 run R17, spare check
Worst distance to a complete cluster       33.45 um, 1,697 cells beyond 20 um (reported)   run R17, spare check
Share of flip-flops behind gates           98.67% (5,647 of 5,723), 97.46% with spares     run R17, own check
Scan chain lengths                         802 x 2, 803 x 3, 806 and 813 on clk_core, 91   run R17, scan shift
                                           on clk_reg
=========================================  ==============================================  ==============================

The 52 registers fewer than in release 1.1 are the 24 bits of the copy in
each of the two lanes and the two last bits of each lane's start delay,
which only the copy read. The two clock gates fewer are those that the
copy had to itself.

Release 1.4 is a new base layout from RTL that holds the function of
release 1.3 and recovers power at full load (run R20): the lane pipeline
loses its real-product stage, the first stage registers four complex
partial sums in place of eight partial products, the sample operand loads
once a path, the output data has a gate of its own, and every clock gate
is an ICGx5. Its figures come from sign-off run R21. The next table gives
those that differ from release 1.2; the placed count, the gated share and
the SLVT share leave the spare and tie cells out.

=========================================  ==============================================  ==============================
Figure                                     Value in release 1.4                            Source
=========================================  ==============================================  ==============================
Synthesized cells                          22,254, of them 4,960 registers                 run R21, sign-off
Inferred clock gates                       228, at most 32 bits each                       run R21, synthesis
Standard-cell and macro area (um2)         4,300 and 1,823, the spares included            run R21, sign-off
Placed cells after the tree and repair     26,402                                          run R21, own check
Spare cells and tie cells                  619 (97 flip-flops, 522 gates) and 132          run R21, spare check
Share of the spare cells                   2.34%, 2.84% with the tie cells                 run R21, spare check
Worst distance to a complete cluster       17.52 um                                        run R21, spare check
Utilization of the routed layout           57.0%, the spares included                      run R21, sign-off
Share of flip-flops behind gates           98.61% (4,891 of 4,960), 96.72% with spares     run R21, own check
SLVT share of cells                        10.47%, 10.18% with the spares                  run R21, own check
Scan chain lengths                         695 x 3, 696 x 4 on clk_core, 91 on clk_reg     run R21, scan shift
=========================================  ==============================================  ==============================

Release 1.5 lays out the netlist of release 1.4, from the same RTL, in the
outline that section 13.1 derives from it, with the macro plan of section
13.2 and the supply straps of section 14. Its figures come from sign-off
run R24 on commit d87496f. The next table gives those that differ from
release 1.4. The synthesized netlist, its registers and clock gates, and
the scan chains are those of release 1.4.

=========================================  ==============================================  ==============================
Figure                                     Value in release 1.5                            Source
=========================================  ==============================================  ==============================
Core outline W x H (um)                    123.714 x 82.350                                run R24, floorplan
Die outline W x H (um)                     128.034 x 86.670 (11,096.7 um2)                 run R24, sign-off
Starting utilization                       52.1%                                           run R24, floorplan
Supply strap pitch per net, M9 and M8      10.520 um (23 straps), 10.448 um (16 straps)    run R24, LEF and final DEF
Standard-cell and macro area (um2)         4,261 and 1,823, the spares included            run R24, sign-off
Placed cells after the tree and repair     25,677                                          run R24, own check
Spare cells and tie cells                  628 (99 flip-flops, 529 gates) and 134          run R24, spare check
Share of the spare cells                   2.45%, 2.97% with the tie cells                 run R24, spare check
Worst distance to a complete cluster       17.87 um                                        run R24, spare check
Utilization of the routed layout           60.3%, the spares included                      run R24, sign-off
Wire length                                129,985 um                                      run R24, sign-off
Share of flip-flops behind gates           96.68% with spares, 98.61% without as in 1.4    run R24, own check
SLVT share of cells                        8.28%, 8.04% with the spares                    run R24, own check
=========================================  ==============================================  ==============================

Release 1.6 lays out the RTL of release 1.5, synthesized for 800 ps, in
the outline, macro plan, pins and mesh of release 1.5, and is signed off at
both speed grades (section 20). Its figures come from sign-off run R28 on
commit 652a0ba. The next table gives those that differ from release 1.5.

=========================================  ==============================================  ==============================
Figure                                     Value in release 1.6                            Source
=========================================  ==============================================  ==============================
Synthesized cells                          23,262, of them 4,960 registers                 run R28, sign-off
Starting utilization in the 1.5 core       52.9%                                           run R28, floorplan
Standard-cell and macro area (um2)         4,330 and 1,823, the spares included            run R28, sign-off
Placed cells after the tree and repair     26,458                                          run R28, own check
Share of the spare cells                   2.37%, 2.88% with the tie cells                 run R28, spare check
Worst distance to a complete cluster       16.25 um                                        run R28, spare check
Utilization of the routed layout           61.0%, the spares included                      run R28, sign-off
Wire length                                132,861 um                                      run R28, sign-off
SLVT share of cells                        14.07%, 13.67% with the spares                  run R28, own check
=========================================  ==============================================  ==============================

Release 1.7 adds the carrier tables of section 21 and is laid out from RTL
in the outline of section 21.2. Its figures come from sign-off run R31 on
commit 3341286. The next table gives those that differ from release 1.6.

=========================================  ==============================================  ==============================
Figure                                     Value in release 1.7                            Source
=========================================  ==============================================  ==============================
Synthesized cells                          23,379, of them 4,963 registers                 run R31, sign-off
Starting utilization                       52.1% in the 1.7 core, 53.1% in the 1.5 core    run R31, floorplan
Core and die outline W x H (um)            124.902 x 83.160 and 129.222 x 87.480           run R31, floorplan
Die area                                   11,304.3 um2                                    run R31, sign-off
Standard-cell and macro area (um2)         4,346 and 1,823, the spares included            run R31, sign-off
Placed cells after the tree and repair     26,587                                          run R31, own check
Share of the spare cells                   2.36%, 2.87% with the tie cells                 run R31, spare check
Worst distance to a complete cluster       16.60 um                                        run R31, spare check
Utilization of the routed layout           60.0%, the spares included                      run R31, flow
Wire length                                135,384 um                                      run R31, sign-off
SLVT share of cells                        17.27%, 16.79% with the spares                  run R31, own check
Share of flip-flops behind gates           98.59% (4,893 of 4,963)                         run R31, own check
=========================================  ==============================================  ==============================

The RTL was frozen at the commit that gave run R03 its netlist. Two later
changes, each with its reason from the power trace or an assertion and its
review (design review, DR-21 and DR-22), hold the registers of disabled
antennas and the sample operand of disabled taps. The change of release 1.2
rests on the finding of run R08 and its review (design review, DR-29).
The changes of release 1.4 rest on the power trace of run R19 and the
per-register trace of run R20, with their reviews (DR-50 to DR-62). A
further change of the RTL needs a reason from a report, a review or a
failing test, which its commit gives.

20 Speed grades
===============

20.1 Grades
-----------

From release 1.6 the block has two speed grades on one layout. The faster
grade serves the converter variant that samples at 156.25 MS/s per antenna,
one sample per 8 cycles at 1.25 GHz. The next table gives what differs
between the grades.

===================================  =================================  =================================
Item                                 1.125 GHz grade                    1.25 GHz grade
===================================  =================================  =================================
``clk_core`` period at SS            888.9 ps                           800 ps
Samples per antenna                  140.625 MS/s                       156.25 MS/s
Longest path delay, 255 samples      1.81 us                            1.63 us
Minimum reset length, 40 ns          45 ``clk_core`` cycles             50 ``clk_core`` cycles
Functional constraints               constraints/matelasse_func.sdc     constraints/matelasse_func_1g25.sdc
Sign-off configuration               signoff/matelasse.toml             signoff/matelasse_1g25.toml
Full-load standard-cell power        at most 11.6 mW                    at most 13.0 mW
Goal on ``power_mw``                 at most 59.7 mW                    at most 66.5 mW
===================================  =================================  =================================

Everything else is shared: the RTL and its cycle behaviour (latency 20
cycles, one sample per 8 cycles, 32 taps per sample, the swap within 16
cycles, the register port and every status bit), the netlist, the layout and
its abstract, the shift mode, ``clk_reg``, the port budgets in ps, the
uncertainty, the derates, and the limits on insertion delay (350 ps), skew
(80 ps), SLVT share, gating, drop and die. The bounds of one core period on
the crossings, the resets and the scan ports take the grade's period. Both
configurations hold setup at SS in the functional mode to at least +10 ps
and hold at FF in both modes to at least +5 ps as goals.

From release 1.7 the host selects the carrier table of its grade with
TABLE (section 5.1), table 1 at the faster grade, and writes the delay words of
every antenna in samples of the grade's rate, the same way on every channel
(Matelasse-CE interface, section 9). Releases 1.6 and earlier have only table 0,
so at the faster grade they emulated the phase of a delay 1.111 times as long
unless the host converted its delay words, and a geometry snapshot then served
the hops of one channel. The path delay is still limited to 255 samples of the
faster stream, 1.63 us against the 1.8 us of the requirements, since the
history copies hold 256 samples. The derivative of section 22 holds 512
samples a copy and reaches 3.27 us at that rate.

The layout is closed at 800 ps. Synthesis and every repair of the flow read
the 1.25 GHz constraints, which are tighter than those of the slower grade
on every setup path. Hold does not depend on the period, since no hold
check of the functional mode takes it (port minimum delays are zero, and
the crossings and resets have no hold relation), so the one repair at SS
and FF serves both grades. A grade is signed off by its own configuration
on the same build, and its power runs clock the testbench at its own
period, so that activity, power windows and static drop are the grade's.

20.2 Trial at 800 ps
--------------------

Run R27 synthesized the 1.5 RTL with the flow's constraints at 800 ps and
placed it in the 1.5 outline with the flow's repair. Synthesis gave 23,270
cells (22,262 at 888.9 ps). The floorplan counts 3,570.6 um2 of standard
cells and 1,823.1 um2 of macros, which start at 5,393.7 / 10,187.8 = 52.9%
in the 1.5 core, inside the floorplan check's band of 51% to 53% (section
13.1). The next table gives the worst setup slack at SS of each class of
path and the count of endpoints under 0, +10 and +30 ps. The trial's
columns come from the flow's timer on estimated wires, after detailed
placement with ideal clocks and after the tree and the flow's repair, and
the first column from the layout of release 1.5 (run R24) timed at 800 ps
on its extracted wires.

=================  =======================  =======================  =======================
Class              1.5 layout at 800 ps     Trial, placement         Trial, tree and repair
                   worst, <0 / <10 / <30    worst, <0 / <10 / <30    worst, <0 / <10 / <30
=================  =======================  =======================  =======================
Lane multiplier    -57.3, 166 / 185 / 235   +12.2, 0 / 0 / 66        +20.7, 0 / 0 / 42
CORDIC             -58.8, 50 / 63 / 79      +37.1                    +21.1, 0 / 0 / 2
Engine, other      -51.5, 6 / 15 / 47       +47.9                    +52.2
Combiner           -19.6, 3 / 5 / 8         +57.6                    +66.9
Control            +9.6, 0 / 1 / 3          +116.4                   +54.0
SRAM reads         +456.8                   +463.0                   +454.8
SRAM writes        +147.6                   +263.8                   +181.8
Gate enables       +149.9                   +256.8                   +119.0
Timebase input     +90.3                    +204.8                   +116.6
ADC inputs         +56.5                    +127.5                   +108.8
DAC outputs        +230.2                   +285.2                   +207.7
Resets             +460.0                   +717.5                   +425.4
Scan ports         +284.3                   +527.9                   +312.3
Crossings          +604.0                   +613.6                   +612.6
=================  =======================  =======================  =======================

The DAC output flip-flops stand at the east edge. After the tree the worst
of them (``dac_q[17]``) is clocked 280.5 ps after the clock pin, its
clock-to-output is 63.2 ps and the wire with its port buffer 124.5 ps, so
the output arrives 468.2 ps after the edge. The budget counts from the
mean arrival, here the 238.6 ps of the reference flip-flop with 20.4 ps of
common-path credit, so the output is required by 675.9 ps and keeps 207.7
ps. The SRAM outputs are registered at their pins and keep over 450 ps.

20.3 Plan of the grade
----------------------

The trial shows that the RTL of release 1.5, synthesized for 800 ps,
reaches the grade with the flow alone. The plan is therefore:

- The RTL stays that of release 1.5. No path of the trial is a reason to
  move logic, and the pipeline table of section 6.5 is unchanged.
- Synthesis maps for 800 ps. The lane multiplier's first stage and the
  CORDIC iterations are the closest classes, and the flow's repair after
  the tree sizes them and takes SLVT cells within the 25% cap. The trial
  placed 16.3% SLVT cells after placement.
- The outline stays that of release 1.5, since the 1.6 netlist starts at
  52.9% in it, and so do the macro plan of section 13.2, the pins of the
  1.5 pin table and the abstract. No report shows a macro on a path of
  the grade.
- The clock tree is that of release 1.5. The DAC outputs keep about 200 ps
  of their budget, so the tree needs no branch of its own to the output
  flip-flops, and the clock pin stays at the southwest corner.
- The supply mesh and the spare grid follow the outline as in release 1.5.
  The static drop is judged at the power of each grade's workload.
- The risk of the plan is power at the slower grade, whose target is 11.6
  mW against the 11.03 mW of release 1.5, with more SLVT and larger
  cells for 800 ps.

20.4 Results
------------

The recorded run R28 signed off the layout at both grades with the margins
of the plan. The next table gives the main figures. Section 19 gives the
figures of the netlist and layout, and run R28 the rest.

==========================================  ==========================  ==========================
Figure                                      1.125 GHz grade             1.25 GHz grade
==========================================  ==========================  ==========================
Setup, func, SS (at least +10 ps)           +118.3 ps                   +29.4 ps
Hold, func and shift, FF (at least +5 ps)   +8.2 ps                     +8.2 ps
Insertion delay at SS                       250.5 to 285.9 ps           250.5 to 285.9 ps
Skew at SS, with derates                    35.4 ps, 71.1 ps            35.4 ps, 71.1 ps
Standard-cell power at full load            11.44 mW (at most 11.6)     12.69 mW (at most 13.0)
``power_mw``                                59.51 mW (goal 59.7)        62.86 mW (goal 66.5)
Partial and idle, of full load              40.04% and 5.54%            40.00% and 5.47%
Static drop, VSS and VDD                    1.31% and 1.12%             1.45% and 1.18%
==========================================  ==========================  ==========================

No RTL change was needed, and no attempt beyond the flow alone was made.
The worst setup path of the faster grade is the lane sum of lane 0, and the
next the partial products of lane 1, both near +29 ps. Every other class
keeps more than +50 ps (run R28).

21 Carrier tables
=================

21.1 Plan
---------

Release 1.7 adds the carrier table of 156.25 MS/s, so that one host program
sets the right phase on every channel at both grades. The plan has these
parts.

- Field. Bit 0 of a new register CARRIER at control address 0x010 is TABLE,
  reset 0 (Matelasse-CE interface, section 4). Address 0x007 stays reserved,
  since the 1.6 testbench holds it as an unmapped address and the test
  change of section 13.4 puts its scratch register there.
- Timing of a change. The sequencer takes TABLE with the entry's channel when
  it reads the entry, one edge after the edge E of a swap or three edges
  after START takes effect, and the engine holds it for the whole fill
  (section 7.2). A write during a fill changes nothing in that fill. Every
  bank is therefore filled from one table, and no coefficient mixes them.
- Table logic. Both tables are built by one constant function at
  elaboration. The engine's frequency register, which already loads the
  carrier word in the cycle after the fill start, takes it from a
  multiplexer of the two tables, so the lookup keeps its own register stage
  and the fill keeps its 56 and 67 cycles.
- Cells and power. A trial synthesis at 800 ps gave 23,387 cells, 117 more
  than release 1.6, with three more registers, and 14.0 um2 more area. The
  tables are read once a fill, so their switching power is negligible, and
  their leakage adds well under 0.1 mW at TT to either grade's budget.
- Outline. The 1.7 netlist starts at 53.1% in the 1.5 core (5,407.7 um2 of
  cells and macros on 10,187.8 um2), outside the floorplan's band of 51% to
  53%. The floorplan therefore sizes the core at 52% again: 124.902 x
  83.160 um, a die of 129.222 x 87.480 um (11,304.3 um2), within the die
  goal of 11,650 um2. The pin table and the abstract are written anew from
  the pin plan at that outline, and the macro plan, mesh and spare grid
  follow it by query as in release 1.5.
- Everything else is that of release 1.6: the ports, the latency of 20
  cycles, the swap within 16 cycles, 8 cycles and 32 taps per sample, and
  every other register.

21.2 Outline of release 1.7
---------------------------

The scripts place macros, pins, straps and spare clusters from the outline
by query, so the figures that sections 13.2, 13.3 and 14 derive for the
core of release 1.5 (124.902 x 83.160 um against 123.714 x 82.350 um) move
with it. The next table gives them for the 1.7 core, with H = 83.160 um and
W = 124.902 um. The x positions of the western columns keep their widths and
channels.

==========================================  =====================  =====================
Figure                                      1.5 core               1.7 core
==========================================  =====================  =====================
History A, y (H - 42.0)                     40.35 um               41.16 um
Path table, y (H - 21.6)                    60.75 um               61.56 um
Coefficient store 0, y (H - 16.8)           65.55 um               66.36 um
Coefficient store 1, y (H - 33.6)           48.75 um               49.56 um
Hop schedule, x (W - 8.36)                  115.354 um             116.542 um
Room left in a 42 um column (H - 56)        26.35 um               27.16 um
Gap between the store pairs (H - 67.2)      15.15 um               15.96 um
Lane bands east of the store pins           61.35 um               62.54 um
M9 straps and pitch per net                 23 at 10.520 um        23 at 10.632 um
M8 straps and pitch per net                 16 at 10.448 um        16 at 10.560 um
==========================================  =====================  =====================

The pin table of release 1.7 (flow/pins_1.7.txt) is written by
flow/pin_table.py from the pin plan at this outline, so every pin keeps the
edge, layer and order of the plan and the abstract changes with the die.

21.3 Results
------------

The recorded run R31 signed off the layout at both grades. The next table
gives the main figures. Section 19 gives the figures of the netlist and
layout, and run R31 the rest.

==========================================  ==========================  ==========================
Figure                                      1.125 GHz grade             1.25 GHz grade
==========================================  ==========================  ==========================
Setup, func, SS (at least +10 ps)           +108.1 ps                   +19.2 ps
Hold, func and shift, FF (at least +5 ps)   +7.0 ps                     +7.0 ps
Insertion delay at SS                       247.5 to 281.0 ps           247.5 to 281.0 ps
Skew at SS, with derates                    33.5 ps, 69.0 ps            33.5 ps, 69.0 ps
Standard-cell power at full load            11.38 mW (at most 11.6)     12.62 mW (at most 13.0)
``power_mw``                                59.46 mW (goal 59.7)        62.80 mW (goal 66.5)
Partial and idle, of full load              41.15% and 5.87%            41.11% and 5.79%
Static drop, VSS and VDD                    1.295% and 1.294%           1.437% and 1.436%
==========================================  ==========================  ==========================

The carrier lookup keeps +87.2 ps at 1.25 GHz (run R30), so the tables
cost no margin of the grade. The tightest setup paths are the partial
products of lanes 1 and 0, 10.5 ps closer than in release 1.6 after the
new placement, and every class but the lanes and the CORDIC keeps more
than +50 ps. The case of 48 channels on one snapshot at 800 ps passes
with a worst phase error of 0.00010 turn, and it fails on the RTL of
release 1.6 with taps off by up to half a turn (run R30). The metal-only
test change on the 1.7 base is wired, routed and timed at 800 ps (run
R31).


22 Deep-history derivative
==========================

22.1 Plan
---------

The derivative ``matelasse_h512`` holds 512 samples in each history copy, so
that a path delay reaches 511 samples: 3.27 us at 156.25 MS/s, against 1.63
us for the base at that rate. It is signed off at 1.25 GHz only, with the
limits of that grade and a cell ceiling of 56,000. The base ``matelasse``
stays as released in 1.7, at both grades. The plan has these parts.

- Parameter. ``HISTORY_DEPTH`` of ``matelasse`` (256 by default) sets the
  depth, and the derivative's top ``matelasse_h512`` instantiates the base's
  top with 512 as its only content. Every unit is the shared source. The
  depth sets the width of the write pointer, the step's sample count, the
  delay registers and the delay that the engine writes, H = log2 of the
  depth (8 or 9 bits). The base elaborates to the netlist of release 1.7.
- Address map. A copy of the derivative is two ``fakeram7_256x32`` macros,
  ten macros in all. History address a (9 bits) lies in the lower macro for
  a < 256 and in the upper one otherwise, at word a mod 256, so the write
  pointer runs through the lower macro and then the upper one.
- Pins. Every pin of both macros comes from a register of its own (chip
  enable, write enable, address and write data). The two chip-enable
  registers load at every edge of the history clock and are reset, so each
  enable is high for exactly one edge, that of its access. Write enable,
  address and data load only for an access of their macro and hold
  otherwise. The macro that an access does not use therefore keeps its
  enable low and its other pins still, and each access enables exactly one
  macro. The decode is the top address bit, taken at the edge that loads
  the pins. Each macro also has a clock gate of its own under the copy's
  history gate, enabled by its chip-enable register (and during reset), so
  that its clock pin toggles only at its own accesses. The macro's Liberty
  puts 1.345 pJ on every edge of the clock pin, enabled or not, and the
  first layout of the derivative, with one gate for both macros of a copy,
  read 64.0 mW of macro power against 50.2 mW in the base (run R33).
- Slots. The reads keep the edges of the base (2 to 5 after the input
  register), so the lane timing and the latency of 20 cycles stay. Their
  pins load at edges 1 to 4 from the address of the base's read register,
  sample pointer minus delay, now 9 bits. The write moves from edge 1 to
  edge 6, in the idle slots, with its pins loaded at edge 5 from the sample
  register, which holds the sample until the next one is taken at least 8
  cycles later. The sample register loads only on a taken sample (section
  6.1), so an ignored ``adc_valid`` leaves it alone. A path of delay 0 would
  read the word before it is written, so it takes the sample register
  itself and enables no macro. The next table gives the slots of one copy.

==========  ====================================  ====================================
Edge        Base                                  Derivative
==========  ====================================  ====================================
1           write of the new sample               pins of the path-0 read
2 to 5      reads of paths 0 to 3                 reads of paths 0 to 3, pins of the
                                                  next read or of the write
3 to 6      sample registers in the lanes         sample registers in the lanes, from
                                                  the read multiplexer
6           idle                                  write of the new sample
==========  ====================================  ====================================

- Read multiplexer. A source register of its own, loaded at every read's
  pin edge with delay 0 included and copied at the read edge, selects the
  lower macro, the upper macro or the sample register for the lane one edge
  later. That output also feeds tap 0 of the second lane, which takes its
  operand from the memory output at edge 5 (section 6.1). The path from a
  macro output is therefore the base's (derated 252 ps to the output and
  the wire to the lane) with a 3:1 multiplexer, against about 363 ps at 800
  ps after uncertainty, skew and OCV (section 16). The select has a full
  cycle.
- Delay format. The delay word stays in path-table bits 63:32 and becomes
  unsigned 9.23 samples. The sample delay is its integer part (bits 63:55) of
  antenna 0. With 23 fractional bits and the carrier's 26, the 16 phase bits
  start at bit 33 of the product::

      P = (F * D >> 33) mod 2^16

  The host writes D = round(t x R x 2^23), with R the sample rate of the
  selected carrier table. At 800 ps, the only signed-off period, that is
  table 1 (TABLE = 1, 156.25 MS/s). The product keeps its low 50 bits, and the engine's
  multiplier and cycle count are those of the base.
- Sample count. n, the count of samples taken in the step with the current
  one, saturates at 512, and a path with d >= n reads zero, as in section 6.3.
  The register holds n - 1, the samples taken before the current one, which
  fits the pointer's 9 bits and saturates at 511.
- Resets. The minimum length of each reset is the 40 ns of section 11.2, 50
  ``clk_core`` cycles at 800 ps, as at the base's 1.25 GHz grade.
- Cells. Each copy adds 72 pin and source registers, one bit to each of its
  eight delay registers and a wider subtractor, and loses the base's address
  and read-enable registers. A trial synthesis at 800 ps gave 24,234 cells,
  847 more than the base's 23,387, with 5,108 registers (145 more) and 3,688
  um2 of standard-cell area (104 um2 more).
- Outline. The macros take 5 x 351.12 + 361.15 + 4 x 102.14 = 2,525.3 um2.
  At 52%, (3,688 + 2,525) / 0.52 = 11,949 um2 of core, 133.9 x 89.3 um at 3:2,
  and a die of about 138.2 x 93.6 um (12,900 um2) with the pin margin of
  2.16 um a side. As in the base, the core is 3:2 and the die is not quite.
  The pins keep the base's edges and order. Two 42 um macros and a 14 um gap need
  98 um, more than the core's height, so each tall macro takes a column of
  its own, and the macro plan is drawn anew for ten macros (section 22.2).
- Power. The accesses per sample are those of the base, split over two
  macros, and paths of delay 0 read no macro. With a gate for each macro,
  a copy's two macros together see the clock edges of the base's one. The
  sign-off power adds the IR powers of the limits (4 mW for each
  single-port macro, 3 mW for each 1R1W macro) to the Liberty power, so
  the two more macros add a fixed 8 mW: 36 mW against the base's 28 mW.
  The first layouts read 13.05 mW of standard cells and 21.9 mW of Liberty
  macro power, 71.0 mW in all. The hop schedule's macro, clocked in every
  cycle in the base, takes 3.49 mW of it, so the derivative's top also
  sets ``SCHEDULE_GATE``, which gives that macro a clock gate opened only
  for its accesses (an entry read after a start or a swap, and register
  accesses). The base keeps its free-running schedule clock and its
  netlist. The new registers load at most
  five times a sample. The standard-cell power at full load is expected near
  13.0 mW against the target of 13.3 mW, and the two more macros add their
  leakage to ``power_mw``, whose goal is at most 70.0 mW. The locked limits
  hold neither figure, so the derivative's configuration carries the goal
  on ``power_mw`` and the project's power script the 13.3 mW.

22.2 Outline and macro plan
---------------------------

The derivative's core is sized by the rule of section 13.1 from its own
netlist. The trial netlist (run R33) gave::

    A_cells  = 3,688.3 um2
    A_macros = 5 x 351.12 + 361.15 + 4 x 102.14 = 2,525.3 um2
    A_core   = (3,688.3 + 2,525.3) / 0.52 = 11,949.2 um2
    W        = sqrt(1.5 x 11,949.2) = 133.88, so 2,479 sites = 133.866 um
    H        = 133.866 / 1.5 = 89.24, so 331 rows = 89.370 um
    die      = 138.186 um x 93.690 um = 12,946.6 um2, start at 51.9%

The pin table flow/pins_h512.txt is written by flow/pin_table.py from the
pin plan at this outline, so every pin keeps the edge, layer and order of
the base. While a later netlist starts within 1% of 52% in it, the outline
and the table stay.

Two 42 um macros and the 14 um gap need 98 um, more than the 89.37 um of
the core, so each of the five 42 um macros has a column of its own. The
plan ``history_columns`` places them along the data flow. Copy 1 stands back
to back flush south beside the input pins, the pins of its lower macro
west toward the input register and those of its upper macro east toward
lanes 2 and 3. The two macros of copy 0 stand flush north and face each
other across the north band, in which the pin registers and lanes 0 and 1
lie. Stores 0 and 1 abut the back of copy 0's upper macro at the west end
of lanes 0 and 1. The path table stands flush south east of copy 1, and
stores 2 and 3 abut its back at the west end of lanes 2 and 3, 14.03 um
below copy 0's upper macro. The hop schedule stands flush south at the
east edge. The next table gives the positions in um from the core's
southwest corner, which the floorplan derives by query from the outline
and the macros' sizes.

==========================  ======  =======  ===============  ============================
Macro                       Orient  x        y                Pins face
==========================  ======  =======  ===============  ============================
Copy 0, lower               MY      0        47.328           east, the north band
Copy 1, lower               R0      23.976   0                west, the input register
Copy 1, upper               MY      32.336   0                east, lanes 2 and 3
Copy 0, upper               R0      56.322   47.328           west, the north band
Stores 0 and 1              MY      64.682   72.528, 55.728   east, lanes 0 and 1
Path table                  R0      61.992   0                west, the engine
Stores 2 and 3              MY      78.712   16.8, 0          east, lanes 2 and 3
Hop schedule                R0      125.506  0                west
==========================  ======  =======  ===============  ============================

The macros leave the lanes 49.1 um of the core's width east of the last
store column, against 62.5 um in the base, and the north band between copy
0's macros. The supply mesh of section 14 follows the outline: 25 M9 straps
at a pitch of 10.496 um and 17 M8 straps at 10.672 um per net. The spare
grid of section 13.3 gives 40 clusters of 16.733 x 17.874 um tiles.

The tree of the derivative is bounded at 30 ps of skew in the flow instead
of the base's 40 ps. At 40 ps the first routed tree spread 48.4 ps, 83.5 ps
with the derates (run R33). Copy 0's history gate drives the clock gates of
its two macros 45 um apart, and that net gives the earliest late arrival
(section 22.3).

22.3 Results
------------

The recorded run R34 signed the derivative off at 1.25 GHz. The next table
gives its main figures, and run R34 the rest.

==========================================  ===============================
Figure                                      Derivative at 1.25 GHz
==========================================  ===============================
Setup, func, SS (at least +10 ps)           +22.3 ps
Hold, func and shift, FF (at least +5 ps)   +7.0 ps
Insertion delay at SS                       268.1 to 305.7 ps
Skew at SS, with derates                    37.6 ps, 78.2 ps
Standard-cell power at full load            13.14 mW (at most 13.3)
``power_mw``                                67.67 mW (goal 70.0)
Partial and idle, of full load              41.37% and 5.15%
Static drop, VSS and VDD                    1.460% and 1.379%
SLVT share, gated flip-flops                11.35%, 98.63%
Spares with ties, worst distance            2.72%, 17.71 um
Longest path delay driven and checked       3,270.4 ns (511 samples)
Coverage, lines and branches                923 of 925, 392 of 395
Mutants, sign-off draw, all and control     27 of 30, 18 of 20
==========================================  ===============================

The ports of the derivative's netlist equal the base's in order, direction
and width (``make check-ports``), and its bench goals are those of the
base: latency 20, swap 10, 8 cycles and 32 taps per sample. The base
synthesizes to the netlist of release 1.7 (md5 e971ab5d), so its final DEF
is that of release 1.7 (md5 c7b4eef1) and its sign-off that of run R31.
The tightest paths of the derivative are the lanes' partial products, as
in the base. The history's read multiplexer adds no tight path. The skew's
earliest sink is the upper macro of copy 0, behind the net from copy 0's
history gate (section 22.2). The skew with the derates keeps 1.8 ps to its
limit, from the early arrival at the engine's product registers (227.5 ps)
to the late arrival at the table-access registers (305.7 ps), as the
clock-tree check gives it in run R36.
