======================
Matelasse-CE interface
======================

1 Ports
=======

The block has the ports in the next table. Each port is sampled or launched
on the rising edge of its clock. The budget is the external delay at the port,
counted from the mean clock arrival at the registers, with a minimum of zero
for hold. Each input is driven by ``BUFx2_ASAP7_75t_R`` and each output
drives 4 fF. The edge column names the side of the die.

================  =========  =====  ============  ===============  ======================================
Name              Direction  Width  Clock         Edge             Budget
================  =========  =====  ============  ===============  ======================================
``clk_core``      in         1                    south, west end  888.9 or 800 ps period (section 9)
``clk_reg``       in         1                    south            10 ns period
``rst_core_n``    in         1      asynchronous  south            not timed
``rst_reg_n``     in         1      asynchronous  south            not timed
``adc_valid``     in         1      ``clk_core``  west             input 311 ps
``adc_i``         in         12     ``clk_core``  west             input 311 ps
``adc_q``         in         12     ``clk_core``  west             input 311 ps
``dac_valid``     out        1      ``clk_core``  east             output 356 ps
``dac_i``         out        48     ``clk_core``  east             output 356 ps
``dac_q``         out        48     ``clk_core``  east             output 356 ps
``timebase_hop``  in         1      ``clk_core``  south            input 489 ps
``reg_req``       in         1      ``clk_reg``   south            input 5 ns
``reg_write``     in         1      ``clk_reg``   south            input 5 ns
``reg_addr``      in         12     ``clk_reg``   south            input 5 ns
``reg_wdata``     in         32     ``clk_reg``   south            input 5 ns
``reg_ack``       out        1      ``clk_reg``   south            output 5 ns
``reg_rdata``     out        32     ``clk_reg``   south            output 5 ns
``reg_error``     out        1      ``clk_reg``   south            output 5 ns
``scan_en``       in         1      both          north            0 in ``func``, input 5 ns in ``shift``
``scan_in``       in         8      both          north            input 5 ns in ``shift``
``scan_out``      out        8      both          north            output 5 ns in ``shift``
================  =========  =====  ============  ===============  ======================================

The word formats, the antenna order on ``dac_i`` and ``dac_q`` included, are
given in the Matelasse-CE specification, section 4. In the RTL ``scan_out`` is
tied low and ``scan_in`` is unread, and the flow rewires both.

2 Sample and hop ports
======================

``adc_valid`` is a one-cycle pulse that marks a sample on ``adc_i`` and
``adc_q``. The slot, step and error rules are given in the Matelasse-CE
specification, section 6. ``dac_valid`` is a one-cycle pulse with the four
antenna outputs, and its latency and the hold and zero rules of the data are
given in the same section.

A strobe on ``timebase_hop`` is a rising edge. Its outcome and the swap timing
are given in the Matelasse-CE specification, section 7.3.

3 Register port handshake
=========================

The register port is a four-phase request and acknowledge handshake on
``clk_reg``. The host raises ``reg_req`` with ``reg_addr``, ``reg_write`` and
``reg_wdata`` and holds all four until it sees ``reg_ack`` high. It then drops
``reg_req``, and it raises the next request only after ``reg_ack`` is low. The
block raises ``reg_ack`` with ``reg_rdata`` and ``reg_error`` valid, holds them
while ``reg_req`` stays high and drops ``reg_ack`` at the ``clk_reg`` edge
that samples ``reg_req`` low.

A transfer runs through the steps of the next table.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Step
     - Domain
     - Event
   * - 1
     - ``clk_reg``
     - The register side is idle, samples ``reg_req`` high and sees the
       done level low. If it sees the core in reset, it answers at once with
       ``reg_ack`` and ``reg_error`` and the request has no effect. Otherwise
       it loads address, write flag and data into its holding registers and
       raises the request level.
   * - 2
     - ``clk_core``
     - The request level passes two synchronizer stages. In the first cycle
       that the synchronized level is high, the core latches the holding
       registers, provided that it saw the level rise after its reset
       ended.
   * - 3
     - ``clk_core``
     - The core does the access. A table access waits for a cycle that the
       engine or the sequencer leaves free (Matelasse-CE specification,
       section 7.2, gives the wait on the path table). The core loads its
       response registers (read data and error) and raises the done level.
   * - 4
     - ``clk_reg``
     - The done level passes two synchronizer stages. The register side
       captures the response and drops the request level.
   * - 5
     - ``clk_reg``
     - The register side holds the captured response for 3 ``clk_reg``
       cycles.
   * - 6
     - ``clk_reg``
     - ``reg_ack`` rises with ``reg_rdata`` and ``reg_error``. If the
       register side saw the core in reset at any time from step 1 to the
       end of the hold, ``reg_error`` is set and ``reg_rdata`` is zero.
   * - 7
     - ``clk_core``
     - The core sees the request level fall and drops the done level.
   * - 8
     - ``clk_reg``
     - The register side drops ``reg_ack`` at the ``clk_reg`` edge that
       samples ``reg_req`` low, and accepts the next request once it sees
       the done level low.

The hold of step 5 covers the race between the response and the core-in-reset
level. A core reset that clears the response before it is captured is seen by
the register side within the hold, so ``reg_ack`` without ``reg_error`` always
carries a response from before the reset.

In each transfer, a write to CONTROL, SCHEDULE_LAST, ANTENNA_ENABLE,
PATH_ENABLE, ERRORS or CARRIER takes effect at the fourth ``clk_core`` edge after the
edge at which the first synchronizer stage first samples that transfer's
request level high. The register side raises the level at the ``clk_reg``
edge that first samples the ``reg_req`` pin high while it is idle and sees
the done level low. In a zero-delay simulation in which no ``clk_core`` edge
coincides with a ``clk_reg`` edge, the first stage therefore samples the level
at the first ``clk_core`` edge after that ``clk_reg`` edge. With delays, the
crossing can move the effect by one ``clk_core`` edge either way. A transfer
served again after a register reset starts at an edge that the ports do not
show.

With neither reset asserted, ``reg_ack`` rises within 128 ``clk_reg`` cycles of
the edge that samples ``reg_req``, any wait for the engine or the sequencer
included. ``reg_rdata`` and ``reg_error`` are valid only while ``reg_ack`` is
high, and both are zero after the register reset.

4 Registers
===========

The register map uses word addresses on ``reg_addr``, with 32-bit data, as the
next table lists.

=================  ==================  ======  ========  ===============================================
Address            Name                Access  Reset     Contents
=================  ==================  ======  ========  ===============================================
0x000              CONTROL             W       reads 0   schedule commands
0x001              SCHEDULE_LAST       RW      0x00      [7:0] index of the last schedule entry
0x002              ANTENNA_ENABLE      RW      0xF       [3:0] one bit per antenna
0x003              PATH_ENABLE         RW      0xFF      [7:0] one bit per path
0x004              STATUS              R       0         schedule and engine state
0x005              ERRORS              R, W1C  0         sticky error bits
0x006              ERROR_ADDRESS       R       0         first failed access (from release 1.3)
0x007 to 0x00F     reserved                              ``reg_error``
0x010              CARRIER             RW      0x0       [0] TABLE, carrier table (from release 1.7)
0x011 to 0x03F     reserved                              ``reg_error``
0x400 to 0x4FF     SCHEDULE            RW      kept      hop schedule word n = ``reg_addr[7:0]``
0x800 to 0x8FF     PATH_TABLE          RW      kept      half of path-table word w = ``reg_addr[7:1]``
other                                                    ``reg_error``
=================  ==================  ======  ========  ===============================================

An access to a reserved or unlisted address, a write to STATUS and a write to
ERROR_ADDRESS end with ``reg_error`` and have no effect other than the capture
of the failed access described below. A read of CONTROL returns zero without error.
Unused bits read as zero and are ignored on write. ``reg_rdata`` is zero for
writes and for errors. Table contents after power-up are unknown. The use of
ANTENNA_ENABLE and PATH_ENABLE at each bank swap is given in the Matelasse-CE
specification, section 6.3.

The CONTROL fields are listed below.

=====  ======  ================================================================
Bit    Name    Write 1
=====  ======  ================================================================
0      START   start or restart the schedule at entry 0
1      STOP    stop the schedule after the current step
=====  ======  ================================================================

The STATUS fields are listed below.

=======  ==============  ===========================================================
Bits     Name            Meaning
=======  ==============  ===========================================================
0        running         the schedule runs
1        step_active     a step is active at the input
2        bank_ready      the fill of the idle bank is complete
3        active_bank     the bank that the lanes read
15:8     pointer         the entry being filled, which plays at the next swap
=======  ==============  ===========================================================

At a swap, pointer, active_bank and bank_ready change at edge E-1 and
step_active at edge E (Matelasse-CE specification, section 7.3).

The ERRORS fields are listed below. Each bit is set by its error and stays set
until a write with a 1 in that bit clears it. A 0 leaves the bit unchanged.

=====  ==============  ===========================================================
Bit    Name            Set by
=====  ==============  ===========================================================
0      LATE_STROBE     a strobe that finds the idle bank incomplete
1      SAMPLE_ERROR    ``adc_valid`` off its slot, missing in a step, or too early
5:2    SATURATED       bit 2+a: the output of antenna a saturated in a taken
                       sample (from release 1.1)
6      ACCESS_ERROR    an access that the core ended with ``reg_error`` (from
                       release 1.3)
=====  ==============  ===========================================================

SAMPLE_ERROR is set at the edge after the one that samples the offending
``adc_valid`` or the empty slot 0, and LATE_STROBE at edge s+2 for a strobe
sampled at edge s.

Each SATURATED bit is set when a taken sample finds its antenna enabled in the
shadowed ``antenna_enable`` and the saturation of the Matelasse-CE
specification, section 5.4, changed the antenna's I or Q output. A disabled
antenna sets nothing, even where its held sums once saturated. The bit is set
at the edge that ends the cycle in which ``dac_valid`` is high. A write with a
1 in bit 2+a clears bit 2+a alone. A saturation at the edge at which a
clearing write takes effect leaves the bit set. The core reset clears all
four. In release 1.0 bits 5:2 read as zero.

ACCESS_ERROR is set by every access that the core ends with ``reg_error``: an
access to a reserved or unlisted address, a write to STATUS and a write to
ERROR_ADDRESS. It is set at the ``clk_core`` edge at which the core loads its
response (step 3 of section 3), before ``reg_ack`` rises, so a read of ERRORS
in the next transfer returns it. A write with a 1 in bit 6 clears it, and the
core reset clears it. An access that ends with ``reg_error`` because the
register side sees the core in reset (section 7) sets nothing, since the core
either never served it or is reset while it ends.

ERROR_ADDRESS holds the first failed access since ACCESS_ERROR was last clear,
as the next table gives.

=====  ==========  ==============================================================
Bits   Name        Contents
=====  ==========  ==============================================================
11:0   address     ``reg_addr`` of the first access that set ACCESS_ERROR
12     write       ``reg_write`` of that access, 1 for a write
=====  ==========  ==============================================================

A failed access that finds ACCESS_ERROR already set leaves ERROR_ADDRESS
unchanged, so the register keeps the first failure until bit 6 is cleared.
While ACCESS_ERROR is clear, ERROR_ADDRESS reads as zero. It is therefore zero
after the core reset and after a clearing write, until the next failed access
sets the flag and loads both fields at once. A read of ERROR_ADDRESS ends
without error, and a write to it ends with ``reg_error``. That write is itself
a failed access, which is captured (address 0x006, bit 12 set) if ACCESS_ERROR
was clear.

Releases 1.0 to 1.2 have no ERROR_ADDRESS. There an access to 0x006 ends with
``reg_error`` like any reserved address, and bit 6 of ERRORS reads as zero.

CARRIER selects the table of carrier words that each bank fill uses, as the
next table gives. TABLE resets to 0, so host programs of earlier releases run
unchanged at 1.125 GHz. The core reset returns it to 0, like every control
register, and a read returns the value last written since then.

=====  ======  ================================================================
Bit    Value   Carrier words (Matelasse-CE specification, section 5.1)
=====  ======  ================================================================
0      0       140.625 MS/s, for ``clk_core`` at 1.125 GHz
0      1       156.25 MS/s, for ``clk_core`` at 1.25 GHz
=====  ======  ================================================================

A write of CARRIER applies from the next bank fill. The fill that START
begins uses the value of the last CARRIER write before the START write. A
write during a fill leaves that fill on its table, and the bank keeps that
table until it is filled again, so the new value reaches the outputs at the
second swap after the write at the latest. The host therefore writes CARRIER
before START, and writes it again only with the schedule stopped or where a
hop on the old table is acceptable. In releases 1.0 to 1.6 an access to 0x010
ends with ``reg_error``.

The table words are laid out as follows. Their formats are given in the
Matelasse-CE specification, section 4.

===========================  =====  ===============================================
Address                      Bits   Contents
===========================  =====  ===============================================
SCHEDULE n                   31:0   the whole schedule word, bits 15:9 as written
PATH_TABLE, even address     31:0   low half of word w, gain I 31:16, gain Q 15:0
PATH_TABLE, odd address      31:0   high half of word w, the delay
===========================  =====  ===============================================

5 Table access
==============

A write to SCHEDULE replaces the whole word, and a read returns it.

The path table has 64-bit words and takes them in two halves. A low-half write
only loads the staging register. A high-half write commits {``reg_wdata``,
staged low half} to word w of its address, in one SRAM write. A read of
either half returns that half of the SRAM word, and the staging register cannot
be read. A staged low half keeps no link to its address. It stays staged until
the next low-half write or a core reset, which clears it to zero.

Because one staging register serves all words, the host must write the low
half and then the high half of each word, with no other low-half write between
them. Two hosts on one port are not supported.

6 Clock crossings
=================

The two clocks are asynchronous. Each signal that crosses between them uses
one of the schemes in the next table.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Signal
     - Direction
     - Scheme
   * - Request level
     - ``clk_reg`` to ``clk_core``
     - two-stage synchronizer
   * - Address, write flag, write data
     - ``clk_reg`` to ``clk_core``
     - holding registers, stable while the request level is high, latched
       once after the synchronized level rises
   * - Done level
     - ``clk_core`` to ``clk_reg``
     - two-stage synchronizer
   * - Read data, error
     - ``clk_core`` to ``clk_reg``
     - response registers, stable while the done level is high, captured
       after the synchronized level rises
   * - Core-in-reset level
     - ``clk_core`` to ``clk_reg``
     - two-stage synchronizer, taken from the output of the core's reset
       synchronizer
   * - ``rst_core_n``, ``rst_reg_n``
     - pin to its domain
     - reset synchronizer, two stages and an output register

The levels and the qualified buses are constrained to a data-path delay of at
most one ``clk_core`` period of the grade (888.9 or 800 ps). A qualified bus then settles before
its level has passed the two synchronizer stages. The reset pins are not timed
into the first synchronizer stage, because they are asynchronous.

7 Resets at the ports
=====================

Each reset is synchronized in its domain and then applied. The outputs of
its domain reach their reset values by the sixth edge of their clock after the
pin falls, and the synchronized reset ends by the fourth edge after the pin
rises. The minimum length and what each reset clears are given in the
Matelasse-CE specification, section 11.

While the core is in reset, ``dac_valid`` is low, ``dac_i`` and ``dac_q`` are
zero, and samples and strobes are ignored. The register side sees the core in
reset from no later than the fifth ``clk_reg`` edge after ``rst_core_n`` falls
to no later than the fifth edge after it rises. A request first made while the
register side sees the core in reset ends with ``reg_error`` and has no effect.
A transfer that is open when the register side first sees the core in reset
ends with ``reg_error``. For a write, the location may then hold the old or the
new value and must be written again. An access made in the first cycles after
``rst_core_n`` rises can therefore end with ``reg_error`` and no effect, and
the host repeats it. A request made five ``clk_reg`` cycles or more after the
pin rises is served.

The register-port outputs (``reg_ack``, ``reg_error`` and ``reg_rdata``)
follow the same rule, so a transfer that is open when ``rst_reg_n`` falls can
still see ``reg_ack`` in the first five ``clk_reg`` edges. From the sixth edge
until the reset ends, ``reg_ack`` stays low and no request is accepted. The
core finishes an access that it has already latched, and the rest of the core
is not affected. A request that the host still holds when the register reset
ends is served as a new transfer, once the register side sees the done level
low. A write held through the reset can therefore take effect twice, the
second time as if written again. A host may drop a request that has not
seen ``reg_ack`` by the sixth ``clk_reg`` edge after ``rst_reg_n`` falls. A
write so dropped may or may not have taken effect.

After either reset ``dac_valid``, ``reg_ack`` and ``reg_error`` are low and
none of them is unknown.

8 Concurrent requests
=====================

Where two requests can meet on one address or resource, the outcome is the one
in the next table, or the order is free as stated.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Meeting
     - Outcome
   * - A register write to a path-table word that the fill reads
     - The order is free. The tap uses the old or the new word, whole.
   * - A register read of the path table during a fill
     - The read waits for a free cycle and returns the SRAM word. The fill
       is not slowed.
   * - A register write to the schedule word that the sequencer reads for
       the next entry
     - The order is free. The entry uses the old or the new word, whole.
       The sequencer has priority on the hop schedule.
   * - A low half staged and not committed
     - The table and the fill see the old word.
   * - Low halves for two words before a high half
     - The later low half is committed with the next high half, to the
       high half's word. Two hosts are not supported.
   * - A strobe during a fill
     - A late strobe. The fill goes on and LATE_STROBE is set.
   * - START during a fill
     - The fill is aborted and its pending writes are discarded.
       ``bank_ready`` is cleared and the fill of entry 0 starts afresh into
       the idle bank. Coefficients already written are overwritten.
   * - START soon after a swap
     - The fill of entry 0 waits for the release of the old bank, as any
       fill after a swap does (Matelasse-CE specification, section 7.2).
   * - START and STOP in one write
     - STOP wins, and the write acts as STOP alone.
   * - START or STOP taking effect in the cycle that samples a strobe
     - The order is free. The strobe either acts as it would have one
       cycle earlier, before the command, or it is ignored. LATE_STROBE is
       set only if the strobe acts and finds the idle bank incomplete. A
       START or STOP that takes effect at s+1 or s+2 acts after the strobe,
       as START soon after a swap.
   * - A write to ANTENNA_ENABLE or PATH_ENABLE in the cycle of a swap
     - With the swap at edge E and the write taking effect at edge W (section
       3), the swap shadows the new value for W up to E-2 and the old value
       for W from E-1 on (corrected in release 1.2; every release behaves
       so).
   * - A write to ERRORS that clears a bit in the cycle that the same error
       occurs again
     - The new error wins, and the bit stays set.
   * - A failed access and a write that clears ACCESS_ERROR
     - They cannot meet, because the core serves one transfer at a time.
       A failed access after the clearing write sets the flag again and is
       captured.
   * - A failed access and a core reset
     - If the reset reaches the core before the edge of step 3, the access
       is not served and sets nothing. If it reaches the core after that
       edge, the flag is set and then cleared by the reset. The host sees
       ``reg_error`` in both cases, from the reset or from the access
       itself, and ACCESS_ERROR and ERROR_ADDRESS read as zero after the
       reset.
   * - A failed access whose transfer is dropped by a register reset
     - The order is free. The core may have served the access before the
       register side dropped it (section 7), so ACCESS_ERROR and
       ERROR_ADDRESS may or may not hold it, although the host saw no
       ``reg_error``.
   * - A write to CARRIER during a fill
     - The fill goes on with the table it started with, and the write
       applies from the next fill (Matelasse-CE specification, section 7.2).
   * - A write to CARRIER in the cycle of a swap
     - With the swap at edge E and the write taking effect at edge W
       (section 3), the fill that the swap starts uses the new value for W
       up to E and the old value for W from E+1 on.
   * - A read of STATUS or ERRORS
     - The value of one cycle. An event during the transfer may or may not
       show.
   * - A write ended by a core reset
     - The location holds the old or the new value (section 7).

9 Speed grades
==============

The block is signed off with ``clk_core`` at 888.9 ps (1.125 GHz, 140.625
MS/s per antenna) and at 800 ps (1.25 GHz, 156.25 MS/s). The ports, their
budgets in ps and every cycle count of this document are the same at both
grades.

At 1.25 GHz the host writes 1 to CARRIER before START, and at 1.125 GHz it
leaves the reset value 0 (section 4). At either grade a host that emulates a
delay of t seconds on an antenna then writes the delay word of that antenna
as t x R, with R the grade's sample rate (140.625e6 or 156.25e6 per second),
in the 8.24 format of the Matelasse-CE specification, section 4, rounded to
the nearest step. F x D then gives the phase f x t of the hop's carrier f on
every channel within -1.157 to +0.157 of its least significant bits. The
truncation of the phase gives up to -1, the rounding of F up to 0.125 either
way and the rounding of the delay word up to 0.032. The integer part of the
antenna-0 word is the sample delay. One geometry snapshot therefore serves
the hops of every channel at both grades. The rule of release 1.6 for
antenna 0 at the faster grade, whose fraction depended on the channel, is
retired with release 1.7.

The longest delay at 1.25 GHz is 255 samples, 1.63 us. The derivative of
section 10 reaches 511 samples, 3.27 us.

10 Deep-history derivative
==========================

The derivative ``matelasse_h512`` has the ports, budgets, register map,
cycle counts and resets of this document. It is signed off at 800 ps only
(1.25 GHz, 156.25 MS/s per antenna). The next table gives what differs from
the base.

============================  ==========================  ==========================
Item                          Base                        Derivative
============================  ==========================  ==========================
Samples held per copy         256                         512
Sample delay d                0 to 255                    0 to 511
Delay word, PATH_TABLE 63:32  unsigned 8.24 samples       unsigned 9.23 samples
Sample delay bits             63:56 of antenna 0          63:55 of antenna 0
Phase                         (F x D >> 34) mod 2^16      (F x D >> 33) mod 2^16
Sample count n saturates at   256                         512
Longest delay, 156.25 MS/s    1.63 us                     3.27 us
Longest delay, 140.625 MS/s   1.81 us                     3.63 us
Signed-off ``clk_core``       888.9 and 800 ps            800 ps
============================  ==========================  ==========================

As at the base's 1.25 GHz grade, the host writes 1 to CARRIER before START
(section 9). A host that emulates a delay of t seconds on an antenna then
writes the delay word D = t x R x 2^23, rounded to the nearest integer,
with R = 156.25e6 per second, the rate of table 1. A path contributes zero until the step
has taken more samples than its delay, as in the base, so a path of 511
samples first contributes at the 512th sample of a step. F x D then gives
the phase f x t within -1.314 to +0.314 of its least significant bits: the
truncation gives up to -1, the rounding of F up to 0.25 either way at 511
samples, and the rounding of the delay word up to 0.064.

A host program for the base at 1.25 GHz runs on the derivative once it
writes its delay words with 23 fractional bits instead of 24, that is the
base's words shifted right by one bit and rounded.
