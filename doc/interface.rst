PBG interface specification
===========================

PBG takes four streams of polar samples from the digital front end and sends one 32-bit pulse word per clk_tx
cycle on each of its four lanes to the serializer. This document gives everything that is seen at the ports and
registers, to the cycle where it is fixed and as an order-free outcome where it is not. The reference model in
model/ implements it, and the testbench checks the RTL against that model.

Edges are rising edges of the clock named. "Sampled at edge t" means the value just before edge t, and "applied
at edge t" means that the new value is held from just after edge t. All arithmetic is on integers, and x mod 2^n
is taken in 0 to 2^n-1.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - function
   * - ``clk_tx``
     - in
     -
     - 1.0 GHz main clock, from the serializer's divider
   * - ``clk_bb``
     - in
     -
     - 625 MHz front-end clock
   * - ``clk_cfg``
     - in
     -
     - 100 MHz register-port clock
   * - ``rst_tx_n``, ``rst_bb_n``, ``rst_cfg_n``
     - in
     - asynchronous
     - reset of each clock domain, active low, asserted asynchronously
   * - ``in_valid``, ``in_data[247:0]``
     - in
     - clk_bb
     - ingress beat, two samples for each chain
   * - ``in_ready``
     - out
     - clk_bb
     - the block accepts a beat at an edge where ``in_valid`` and ``in_ready`` are both high
   * - ``lane0_data[31:0]`` to ``lane3_data[31:0]``
     - out
     - clk_tx
     - pulse word of chain 0 to 3, bit 0 first in time
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr[15:0]``, ``cfg_wdata[31:0]``
     - in
     - clk_cfg
     - register request
   * - ``cfg_ack``, ``cfg_rdata[31:0]``
     - out
     - clk_cfg
     - register acknowledge and read data
   * - ``radio_state[5:0]``, ``radio_strobe``
     - in
     - clk_tx
     - radio-state index and its strobe, from the timing controller
   * - ``scan_en``, ``scan_in[31:0]``, ``scan_out[31:0]``
     - in, in, out
     - each chain's own clock
     - scan shift; ``scan_en`` is 0 in functional mode

Every input is registered in its own clock domain before it reaches a crossing. Every output except ``in_ready``
comes straight from a register, and ``in_ready`` also falls at once when ``rst_tx_n`` or ``rst_bb_n`` falls.

Samples and the ingress
-----------------------

A sample is 31 bits, {phase[16:0], envelope[13:0]}. The envelope is unsigned, with full scale 2^14. The phase is a
fraction of a turn in units of 2^-17. Chain c takes ``in_data[62c+61:62c]``, which holds two samples: bits 30:0 are
the earlier one and bits 61:31 the later one. One ``in_valid``/``in_ready`` pair serves all four chains.

Each chain has a 64-beat FIFO. The four FIFOs share their pointers, so they are written and read in lockstep and
the chains stay aligned sample for sample. A sample is stored with an even parity bit. The FIFO holds at most 64
beats, and ``in_ready`` is low whenever the write side sees it full. ``in_ready`` is also low while either the
clk_bb or the clk_tx side is in reset, and for a few cycles after (see Resets). A beat accepted at clk_bb edge w can
be read at the first slot edge that is at least the sixth clk_tx edge after clk_bb edge w + 1 (one edge more where
a synchronizer resolves late).

Stream
~~~~~~

The clk_tx side works in read slots, which are the odd clk_tx edges counted from the release of ``rst_tx_n`` (the
first edge after the release is edge 1). At each slot edge every chain gets one pair of samples, either a FIFO beat
or a zero pair. The stream states are:

- Idle, after reset and after the FIFO is flushed. Every slot gives a zero pair, and nothing is counted.
- Running. A stream starts at the first slot at which at least one chain is enabled and the read side sees at
  least max(START_LEVEL, 1) beats in the FIFO. From this slot, called r0, on every slot reads one beat. A slot
  that finds the FIFO empty gives a zero pair instead, adds one to UNDERFLOW_COUNT and sets STATUS.underflow, and
  the slot cadence never changes.

A stream ends only when the FIFO is flushed by a reset of either side. A beat read with a bad parity bit sets that
chain's STATUS.parity bit and is used as it is. In release 1.1, ERROR_INJECT makes a beat count as one with a bad
parity bit (see Parity error injection).

Chain function
--------------

The function of a chain is given per read slot and per lane word. Let slot q have its FIFO read at edge r(q),
with r(q+1) = r(q) + 2, and let its pair be P(q) = (p0, p1), p0 the earlier sample.

History restart
~~~~~~~~~~~~~~~

A chain's history restarts at the first slot after its enable is applied from low to high, at the first slot of
a stream (r0), and
at the first slot after a stream ends. At a restart all earlier pairs count as zero, the held sample, the FIR
history, the modulator state and the previous carrier word are zero, and the lane word is zero from the restart's
trigger (the enable's apply edge plus one, or the slot's read edge plus one) up to the first lane word of the
restarted history.

Coarse delay
~~~~~~~~~~~~

The coarse delay D (0 to 255 samples) in effect for slot q is the value applied at the latest apply edge before
r(q) + 3, the slot's delay-memory read. With k = floor(D/2):

- (A, B) = P(q - k), or a zero pair if slot q - k lies before the last restart.
- The slot's output pair is (A, B) when D is even and (H, A) when D is odd.
- H then takes B. H is the held sample, zero at a restart.

The output pair's first sample is u(r(q) + 16) and its second u(r(q) + 17). So each delayed sample u(t) is named by
its lane time t, the edge at which its lane word is registered, and a sample read at edge r leaves 16 cycles (17
for the second sample of a pair) plus D cycles later. This fixed latency is equal for all chains. When D changes,
the delayed stream skips or repeats samples as the rule above gives.

Envelope FIR
~~~~~~~~~~~~

The FIR interpolates by two, with FIR_TAPS = T taps of signed 16-bit coefficients (Q1.15) for each of its two
phases. For the sample of lane time t and phase f (0 or 1):

  x_f(t) = min(max(floor(S / 2^15), 0), 16383), with S = sum over i = 0 to T-1 of c_f[i] * env(u(t - i))

where env() is the envelope field and u(t - i) is zero for lane times before the first one of the last restart. The
coefficient set in effect for lane time t is the one applied at the latest coefficient edge at or before t - 10,
which is the edge at which the sample enters the FIR.

Delta-sigma modulator
~~~~~~~~~~~~~~~~~~~~~

The modulator is second-order lowpass with a one-bit output, two updates per lane time, phase 0 first. Its state
is e1 and e2, zero at a restart. For f = 0 and then f = 1:

- v = x_f(t) + 2 * e1 - e2
- m_f(t) = 1 if v >= 8192, else 0
- e = min(max(v - 16384 * m_f(t), -16384), 16383)
- e2 takes e1, and e1 takes e

The limit on e keeps the loop bounded when the envelope drops to zero, and the loop recovers from it within a few
samples when the envelope returns.

Carrier
~~~~~~~

The carrier is synthesized from a 32-bit phase base B(t) that is shared by all chains. At the first lane time of a
stream, r0 + 16, B is zero, and B(t + 1) = (B(t) + 32 * F(t)) mod 2^32, where F(t) is the frequency word applied at
the latest apply edge at or before t - 8. The carrier frequency is F / 2^32 times 32 GHz. For chain c:

- theta(t) = (floor(B(t) / 2^15) + beam_c(t) + phase(u(t))) mod 2^17, where beam_c(t) is chain c's beam offset
  applied at the latest apply edge at or before t - 8.
- The carrier decision for bit time k (0 to 31) is C(t)[k] = bit 16 of (theta(t) + k * floor(F(t) / 2^15)) mod 2^17.

Aligner and lane word
~~~~~~~~~~~~~~~~~~~~~

The fine shift s (0 to 31 bit times of 31.25 ps) in effect for lane time t is the value applied at the latest apply
edge at or before t - 2. It delays the carrier decisions, before the envelope gates them:

- W(t)[k] = C(t)[k - s] for k >= s, and C(t - 1)[32 + k - s] for k < s. C(t - 1) is zero at the first lane time
  of a restarted history.
- lane(t)[k] = W(t)[k] and m_0(t) for k = 0 to 15, and W(t)[k] and m_1(t) for k = 16 to 31.

The lane word registered at edge t is lane(t) when the chain's enable was applied high at an edge before t and t
is not in a restart's zero interval, and, in release 1.3, when chain c's mute was applied low at the latest apply
edge before t. Otherwise it is zero. A disabled chain therefore sends zero words from the edge after its enable is
applied low, and a muted chain from the edge after its mute is applied high (see Transmit mute).

Radio states
------------

Each chain has a table of 64 radio states. An entry holds:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - coarse delay D, 0 to 255 samples
   * - 13:8
     - fraction index f, which selects the FIR coefficient set
   * - 18:14
     - fine shift s, 0 to 31
   * - 27:19
     - spare, stored and read back, no effect

The coefficient memory holds 128 entries of 64 bits. A fraction uses E = ceil(T/2) consecutive entries from entry
E * f. Coefficient j, with j = f_phase * T + i for phase f_phase and tap i, is in entry E * f + floor(j/4), bits
16 * (j mod 4) + 15 to 16 * (j mod 4). With T = 4 the 64 fractions fill the memory exactly.

Load timeline
~~~~~~~~~~~~~

A strobe is ``radio_strobe`` high at edge b, with ``radio_state`` sampled at the same edge. Its load then runs:

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - b
     - strobe and index sampled
   * - b + 1
     - the four tables are read at the index
   * - b + 2
     - the table outputs are held for this load
   * - R to R + N - 1
     - N = 4E coefficient reads, chain 0 first, each chain's E entries in order
   * - R + N
     - apply edge: enables, coarse delays, fine shifts, beam offsets, the frequency word and the applied index
       take the load's values
   * - R + N + 1
     - coefficient edge: every chain's coefficient set switches

R is b + 2 for every load. The pending enables, frequency word and beam offsets are taken as they are at the apply
edge. With T = 4 (N = 8) a strobe at edge 0 applies at edge 10, and its coefficients at edge 11. The first
delay-memory read with the new D then falls at edge 11 or 12 and the first lane word with the new fine shift at edge
12, which is what "applied within 12 cycles" means here.

Strobes close together
~~~~~~~~~~~~~~~~~~~~~~

The coefficient memory serves loads in strobe order, and every load reads from R = b + 2. A strobe at edge b
whose load would read while the latest load still reads, that is, while that load has a read at b + 2 or later,
supersedes it: the latest load stops reading, never applies, and sets STATUS.superseded. Every load that applies
thus applies at b + N + 2 and meets the 12 cycles of the load timeline.

A strobe N or more cycles after the strobe before it (8 with T = 4, 4 with T = 2) reads right behind that load, and
one that comes sooner supersedes it. At most two loads are outstanding. A strobe during a clk_tx reset, or at any of
the first four clk_tx edges after ``rst_tx_n`` rises, is ignored.

Enables
-------

ENABLE holds the pending chain enables. A load applies them at its apply edge. A chain whose enable is applied high
has its regional clock running and takes the applied coarse and fine
settings and coefficients from the shared unit, so a chain enabled later never sends an older radio state than
the others. A chain whose enable changes from low to high restarts its history at the next slot, and a load that
leaves an enable high does not restart it. A chain whose enable is applied low stops its clock and sends zero
words. The shared clock runs while a
chain is enabled, a stream runs, a load or a register access is in progress, or a reset is active.

Register port
-------------

Accesses use a four-phase handshake on clk_cfg:

1. The requester sets ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and raises ``cfg_req``, and holds all four stable
   while ``cfg_req`` is high.
2. The block performs the access and raises ``cfg_ack``. For a read, ``cfg_rdata`` is valid while ``cfg_ack`` is
   high, and it is zero at every other time, a write's acknowledge included.
3. The requester lowers ``cfg_req``, and the block then lowers ``cfg_ack``. A new request may start once
   ``cfg_ack`` is low.

Each request gets exactly one acknowledge, and ``cfg_ack`` stays high until ``cfg_req`` falls, resets apart. While
clk_tx runs and its side is out of reset, ``cfg_ack`` rises by the sixth clk_cfg edge after ``cfg_req`` rises, or by
the eighth after ``rst_cfg_n`` rises if that is later, unless the access waits for a load.

Addresses are byte addresses, and bits 1:0 are ignored. A read of an unmapped address returns zero, a write to one
is dropped, and both are acknowledged. Fields not listed read as zero. Release 1.1 adds ERROR_INJECT at 0x0040,
which is unmapped in release 1.0, and release 1.3 adds MUTE at 0x0044, which is unmapped before it. STATUS.parity
differs in one case. In 1.1 an error found by the last check before a
chain's clock stops counts once, so writing 1 clears the bit while the chain is disabled, where 1.0 set it again at
every edge until the chain was enabled. Every other register is the same in both releases.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ID
     - RO
     - 0x50424701
     -
   * - 0x0004
     - ENABLE
     - RW
     - 0
     - [3:0] pending chain enables
   * - 0x0008
     - FREQ
     - RW
     - 0
     - [31:0] pending frequency word
   * - 0x000C
     - START_LEVEL
     - RW
     - 8
     - [5:0] beats in the FIFO that start a stream
   * - ``0x0010 + 4*c``
     - BEAMc
     - RW
     - 0
     - [16:0] pending beam offset of chain c
   * - 0x0020
     - APPLIED
     - RO
     - 0
     - [3:0] applied enables, [9:4] applied radio-state index, [10] a load is outstanding, from the edge after
       its strobe to its coefficient edge, [14:11] applied mute of chains 0 to 3 (1.3)
   * - 0x0024
     - FREQ_APPLIED
     - RO
     - 0
     - [31:0] applied frequency word
   * - 0x0028
     - STATUS
     - W1C, RO
     - 0
     - [0] superseded, [1] underflow, [5:2] parity error of chains 0 to 3 (each cleared by writing 1);
       [8] stream running (RO)
   * - 0x002C
     - UNDERFLOW_COUNT
     - RO
     - 0
     - [15:0] zero pairs inserted while running, saturating at 0xFFFF; any write clears it
   * - ``0x0030 + 4*c``
     - BEAM_APPLIEDc
     - RO
     - 0
     - [16:0] applied beam offset of chain c
   * - 0x0040
     - ERROR_INJECT (1.1)
     - W1S, RO
     - 0
     - [3:0] parity error injection of chains 0 to 3: writing 1 requests one, and the bit reads 1 while the
       request waits
   * - 0x0044
     - MUTE (1.3)
     - RW
     - 0
     - [3:0] pending mute of chains 0 to 3
   * - ``0x1000 + 0x100*c + 4*i``
     - STATEc[i]
     - RW
     - none
     - [27:0] radio-state table of chain c, entry i (0 to 63)
   * - ``0x2000 + 8*e``
     - COEF_LO[e]
     - RW
     - none
     - [31:0] coefficient entry e, bits 31:0
   * - ``0x2004 + 8*e``
     - COEF_HI[e]
     - RW
     - none
     - [31:0] coefficient entry e, bits 63:32

A write to COEF_LO[e] only stores the word in a staging register. A write to COEF_HI[e] writes the whole entry e,
with the staging register as bits 31:0. The staging register is not reset. A read of either half reads entry e.
The tables and the coefficient memory are not initialized, and no reset changes them.

An access to a table or to the coefficient memory waits while a load is outstanding, up to the load's coefficient
edge, so a load reads the tables as they were at its strobe. A COEF_LO write waits like every access at a
coefficient address. A table write that reaches the table at or before a strobe's edge b is seen by that load, and a
later one by the next load.

Parity error injection (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

ERROR_INJECT lets software test its handling of parity errors. Writing 1 to bit c requests one parity error on
chain c, and writing 0 leaves a bit as it is. A request waits for chain c's next beat check, and the beat checked
then counts as a beat with a bad parity bit: it sets STATUS.parity[c] and the request clears. The beat itself is used as
it is, so no lane word changes. Each request gives exactly one error, and a second write of 1 to a waiting request
changes nothing.

Chain c checks each beat at the second edge of its own regional clock after the beat's read edge, which is
r(q) + 2 while the chain is enabled. A beat read at one of the last two edges before the chain's clock stops is
checked at the first edges after the chain is enabled again. Let the write be performed at clk_tx edge w. The
request is taken by chain c's first check at or after edge w + 1, and STATUS.parity[c] is set and ERROR_INJECT[c]
reads 0 from the edge after that check, which is where a bad parity bit in that beat would set the status bit.
Zero pairs are not beats and are never checked, so idle slots and underflow slots never take a request. A request
therefore waits, and is not dropped, while chain c is disabled or has no beat to check. A beat that chain c read
before its clock stopped is checked after the enable even if no stream runs then, and it can take a request. Two
such beats can be checked at consecutive edges: the first takes the request, and the second counts as an error
only with a bad parity bit of its own.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a real parity error in the beat that takes the request
     - one error: STATUS.parity[c] is set once and the request clears
   * - a real parity error found by chain c's check at the write edge w
     - order is free: that error may take the request instead of the next check; either way STATUS.parity[c] is
       set and the request clears once
   * - STATUS write of 1 to bit c+2 at the edge where the injected error sets it
     - the error wins, and STATUS.parity[c] reads 1
   * - ERROR_INJECT write of 1 at the edge of the check that takes a waiting request of chain c
     - the write merges with that request, so one error, and the bit reads 0 from the next edge
   * - ERROR_INJECT write of 1 at the edge where the previous request of chain c clears
     - the new request waits for the next beat
   * - request while chain c is disabled, or while no stream runs
     - it waits; chain c's first check after its enable is applied takes it, which is of a beat that chain c
       read before it was disabled if there is one, and otherwise of the first beat of a running stream
   * - chain c disabled between a beat's read and its check
     - the check, and the error it reports, come at the first edges after chain c is enabled again
   * - request during a load
     - no interaction: ERROR_INJECT is not held by a load, and a load that enables or disables chain c moves
       the beat that takes the request as the rows above say
   * - ``rst_tx_n`` while a request waits
     - the request is dropped and ERROR_INJECT reads 0
   * - ``rst_bb_n`` while a request waits
     - the request waits; it is taken by a beat read before the stream ends or by the first beat of the next
       stream (order is free), and gives one error either way
   * - ``rst_cfg_n`` while a request waits
     - no effect on the request
   * - scan shift
     - ERROR_INJECT changes like every other register, and the reset after the test clears it

The request bits live in the register file on the shared clock. Each chain reads its request bit on its own
regional clock, and the register file sees the chain's error flag on the shared clock and clears the request
there. A chain reads beats only while its clock runs, and the shared clock runs while any chain is enabled and for
at least one edge after the last chain's enable is applied low, so every flag that a chain raises is seen. With
chain c's clock stopped, a request only waits. With the shared clock stopped, no chain is enabled and no access is
in progress, so there is no request to set and no beat to take one. The register file counts the chain's flag
only at the edge after one that the chain's clock gave, so a flag that stays high while chain c's clock is stopped
is counted once, and writing 1 to STATUS.parity[c] clears the bit.

Transmit mute (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

MUTE blanks a chain's lane while the chain keeps running, for guard periods and uplink slots. MUTE holds the
pending mute of each chain, and a load applies it at its apply edge A together with the pending enables, so the
strobe and not the register write places the blanking. APPLIED[14:11] reads the applied mute. While chain c's
applied mute is 1, lane c sends zero words and nothing else in the chain changes: its regional clock, FIFO reads,
history, FIR, modulator, carrier, parity checks and ERROR_INJECT go on as they would unmuted. The lane word
registered at edge A + 1 is the first zero word of a mute applied at A, and the lane word registered at A + 1 is
the first word of an unmute applied at A. That word equals the word that the chain would have sent at A + 1
without the mute, so the carrier phase and the modulator state run on through the mute. The offset of one edge
is the same for every chain, and the same as that of an enable applied low.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - mute and enable change at one load
     - both are applied at A. A chain is sent as lane(t) only when it is enabled and not muted, so a disabled
       chain sends zero whatever its mute
   * - chain enabled while muted
     - it restarts its history as Enables says and sends zero words until it is unmuted; once unmuted it sends
       lane(t), or zero while the restart's zero interval lasts
   * - muted chain disabled and enabled again
     - the restart follows Enables, and the mute stays applied until a load applies a 0
   * - superseded load
     - it applies no mute; the mute applied before it stays
   * - loads that read back to back
     - each applies the pending mute as it is at its own apply edge
   * - write to MUTE and a strobe
     - order is free, as for ENABLE: the load applies the value if the write has reached clk_tx by the apply edge
   * - ``rst_tx_n``
     - MUTE and the applied mute take 0, as ENABLE and the applied enables do
   * - ``rst_bb_n`` or ``rst_cfg_n``
     - MUTE and the applied mute keep their values; an enabled chain restarts after ``rst_bb_n`` and stays
       muted if its mute is applied
   * - access to MUTE at the first edge after a reset ends
     - as for every register: after ``rst_tx_n`` a request raised during the reset is performed once after it,
       and after ``rst_cfg_n`` a request raised at the first clk_cfg edge is performed once; a read returns the
       pending mute and a write sets it
   * - scan shift
     - MUTE and the applied mute change like every other register, and the reset after the test clears them

Resets
------

Each domain's reset is asserted asynchronously, held low for at least four edges of the domain's clock, and released
in step with its clock. ``in_ready`` falls as soon as ``rst_bb_n`` falls, and ``cfg_ack`` and ``cfg_rdata`` as soon as
``rst_cfg_n`` falls, without a clock edge. Lanes send zero words within four clk_tx edges after ``rst_tx_n`` falls.
The timed reset of a domain acts at the third edge of its clock after the fall, or the fourth where the synchronizer
resolves late. No port accepts a transfer while the logic behind it is in reset.

clk_tx comes from the serializer's divider and can be stopped, for example while the PLL locks, and ``rst_tx_n`` may
be low during the stop. The clk_tx side counts as in reset from the fall of ``rst_tx_n`` until clk_tx has run the
reset through, which is at its fifth edge after ``rst_tx_n`` has risen. Over that whole time, whether clk_tx runs
or not:

- ``in_ready`` is low. It falls as soon as ``rst_tx_n`` falls, without a clk_bb edge, and rises again at the
  earliest at the fourth clk_bb edge after the clk_tx side is out of reset.
- From the second clk_cfg edge after the fall (the third where a synchronizer resolves late) until the second
  clk_cfg edge after the clk_tx side is out of reset, the port side takes no acknowledge from clk_tx. It sends no
  request from one clk_cfg edge later until one edge later, and then only once the acknowledge synchronizer shows
  low. A request raised during the reset waits and is performed once after it.
- An access whose acknowledge the port side takes before it sees the reset completes with that ``cfg_ack`` and
  read data. Any other request that is out is withdrawn and sent again after the reset, and completes then. clk_tx
  may have performed it before the withdrawal, or at the first two edges of a restart after a stop in reset, so
  such an access can be performed twice, with the same direction, address and data. ``cfg_ack`` rises once, after
  the last perform, and stays high until ``cfg_req`` falls.
- Lanes and ``scan_out`` are not specified until clk_tx has given four edges.

.. list-table::
   :header-rows: 1

   * - reset alone
     - what it does
   * - ``rst_tx_n``
     - Every register takes its reset value, so all chains are disabled and their lanes send zero words. Any load is
       dropped, and strobes are ignored during the reset and at the first four edges after it. The stream ends and
       the FIFO is flushed on both sides, and ``in_ready`` stays low until both sides are out of reset. The tables and
       the coefficient memory keep their contents. A register write that clk_tx performed before its timed reset
       acts is undone by the reset (a table or coefficient write stays), and its access completes on the port as
       stated above. Any other access waits and is performed after the reset.
   * - ``rst_bb_n``
     - The ingress registers and the write side are reset, ``in_ready`` is low, and the FIFO is flushed.
       ``in_ready`` rises at the sixth clk_bb edge after ``rst_bb_n`` rises, if the clk_tx side is out of reset.
       The clk_tx side sees the flush. By the seventh clk_tx edge after the third clk_bb edge that follows the
       fall, the stream has ended, and every enabled chain has restarted its history and sends zero words until a
       new stream starts. Registers, the radio state and the enables keep their values. Lane words and the
       underflow figures between the reset and the end of the stream are not specified, since the pointers and
       the flush cross separately.
   * - ``rst_cfg_n``
     - The port side of the register interface is reset. ``cfg_ack`` and ``cfg_rdata`` fall as soon as ``rst_cfg_n``
       falls and stay low until a request raised after the reset is acknowledged. The request that was out is
       withdrawn as soon as ``rst_cfg_n`` falls, without a clk_cfg edge, and clk_tx can still capture it at its
       first two edges after the fall, while its synchronizer still passes it. A captured access is performed once,
       with the direction, address and data that came with its request, and the handshake is closed internally. One
       not captured by then is dropped. The access is never performed with other values. A request raised at the
       first clk_cfg edge after the reset ends is performed once, after that; a request held high through the reset
       counts as raised at that edge. Registers and everything on clk_tx and clk_bb keep running.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - table or coefficient access during a load
     - the access waits until the load's coefficient edge
   * - table write and strobe at about the same time
     - order is free: the load sees the write or the next load does; an entry is never seen half written
   * - two strobes 1 to 12 cycles apart
     - the second supersedes the first or reads behind it, by the rule under Strobes close together
   * - write to ENABLE, FREQ or BEAMc and a strobe
     - order is free: the load applies the value if the write has reached clk_tx by the apply edge
   * - FIFO full
     - ``in_ready`` is low and no beat is lost or taken twice
   * - FIFO empty while running
     - a zero pair for each empty slot, counted in UNDERFLOW_COUNT
   * - write to UNDERFLOW_COUNT at the edge where an underflow is counted
     - the count is cleared and that underflow is not counted
   * - STATUS write of 1 to bit 0 or 1 at the edge where its event sets it
     - the event wins, and the bit reads 1
   * - enable and disable while other chains run
     - the other chains are not disturbed; the changed chain follows Enables
   * - register access and ``rst_tx_n``
     - as in the reset table: completed if performed before the reset, else performed after it

Scan
----

In shift mode ``scan_en`` is 1, every clock gate is open, each clock runs at 100 MHz and the resets are held
inactive. The other inputs are free during shift. Every memory is held idle while ``scan_en`` is 1, with no read or
write. Shift leaves the state tables and the coefficient memory unchanged, but the capture edges of a scan test can
write them, so software must reload both after a scan test. Each domain must be reset after a scan test, which also
clears ERROR_INJECT (release 1.1) and MUTE (release 1.3). Scan chain n shifts from ``scan_in[n]`` to
``scan_out[n]``. Each chain holds flip-flops of one clock only, at most 400 of them. The scan flip-flops have an
inverting output, so a chain with an odd number of flip-flops delivers the complement of what was shifted in. In
functional mode ``scan_out`` carries the last flip-flop of each chain, and its value is not specified.
