Kariba-COR specification
========================

Kariba-COR is the correlator of a two-band GNSS reference-station receiver. It takes 4-bit I and Q
samples of L1/E1 and L5/E5a from the station's converter at 25.575 MSps, correlates them for 18
channels in three identical lanes of six channels, adapts a shaped code replica in every channel
with one LMS engine for all channels, and leaves the tracking loops to a host on SPI. It is built
in IHP SG13G2 and runs from a 102.3 MHz clock (CLK, 9.775 ns) locked to the station's 10 MHz.

The chip has two levels. The lane (``corr_lane``) is hardened once and placed three times, and the
padded top (``kariba_chip``, with ``kariba_core`` inside the pad ring) holds everything else.
Everything seen at the pins and in the registers, including the exact arithmetic, is given in
*Kariba-COR interface*. This page explains how the design delivers it and derives its sizes and
margins.

Data flow
---------

Capture and sample buffer
~~~~~~~~~~~~~~~~~~~~~~~~~

ADC_CLK is CLK divided by four, driven out from a register in the core, so the converter delivers
one 16-bit word (both bands) every fourth CLK cycle. The capture register takes ADC_D at the edge
that ends sample phase 2, packs four samples into a 64-bit word and writes that word into the write
bank of the sample buffer every 16 cycles. The buffer is two 256x64 SRAMs used as a ping-pong pair.
A bank holds 256 words of four samples, which is one block of 1,024 samples:

   1,024 samples x 4 cycles = 4,096 cycles = 40.04 us.

When the last word of block ``b`` is written, the banks swap. Block ``b`` is then read from its
bank while block ``b + 1`` fills the other one. Neither bank is read and written in the same block,
so the single-port macros never see both at once.

Block and slot schedule
~~~~~~~~~~~~~~~~~~~~~~~

The buffer sequencer runs every lane in lockstep. A block is correlated in six slots, and slot
``s`` serves channel ``s`` of every lane. A slot is a 96-cycle context window followed by 512 data
cycles. In the data cycles the sequencer reads one word every other cycle and broadcasts it to
all lanes, and each lane uses two samples per cycle::

   256 words x 2 cycles = 512 cycles, 96 + 512 = 608 cycles a slot,
   6 x 608 = 3,648 cycles a block, 4,096 - 3,648 = 448 cycles left.

The 448 cycles cover the start offset after the bank swap, the broadcast pipeline and the last
dump of the block. The schedule is fixed because samples and CLK come from the same synthesizer.
The next block's first context window therefore follows slot 5 by 448 cycles in steady state and
by more only at start-up, while the first block fills. The last read of block ``b`` must also
happen before block ``b + 2`` starts to overwrite the bank, 4,096 cycles after the swap, which
the same 448 cycles guarantee.

BLOCK_CYCLES records the longest time from a block's last sample to the end of its correlation,
and the workload run prints it as ``FIGURE block_cycles``. It must stay at or below 4,096. The
schedule also sets its least value: slot 0's context window opens no earlier than the block's last
sample, and the last word of slot 5 reaches the lanes 5 x 608 + 96 + 2 x 255 = 3,646 cycles after
it, so a BLOCK_CYCLES below 3,646 is wrong. The testbench's workload and spi runs hold it to 3,646
to 4,096.

Lane pipeline
~~~~~~~~~~~~~

Every sample of the channel's band passes four units in order. The ``lane_sequencer`` runs beside
them.

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - work
   * - 1
     - ``carrier_nco``
     - 32-bit phase accumulator stepped twice a cycle, 8-entry cosine and sine table, complex
       wipe-off
   * - 2
     - ``code_gen``
     - keeps a window of chips read from the code memory, gives the chip under each tap and the
       nearest transition with its segment
   * - 3
     - ``tap_correlator``
     - six complex accumulators at -1.25, -0.75, -0.25, +0.25, +0.75 and +1.25 chips
   * - 4
     - ``replica_disc``
     - replica value from the 16 weights, signed by the transition, times the wiped sample into
       the discriminator accumulators
   * - -
     - ``lane_sequencer``
     - context load and write-back, code epoch, dump into the readout copy

The code phase moves by less than one chip per sample (at most 0.4 chips for E5a), so the chip
window moves at most two chips per cycle and ``code_gen`` needs a new 64-chip word at most once
every 32 cycles. The rest of the code memory's cycles are free for host accesses, which wait for
the code generator.

At the context setup the window start is ``m - 2`` taken modulo ``L``, by restoring division over
seven cycles, before the generator reads word 0 and the first two window words. A chip index that
a shorter code leaves above ``L`` therefore costs no extra code memory reads, and the window only
wraps where the code does. The last of the three reads lands 15 cycles after CODE_STATE is loaded,
and 23 more context words follow it before the first sample.

Context window
~~~~~~~~~~~~~~

The channel's state lives in the lane's store between slots, in the layout that the interface
gives. In each context window the lane must:

- finish a dump that the previous channel started near the end of its slot (17 words, 25 to 41),
- write back the previous channel's live state (17 words, 4 to 20),
- load the next channel's configuration, state and weights (25 words, 0 to 24).

That is 17 + 17 + 25 = 59 store cycles. The lane holds the store for at most three cycles running
and a waiting bus request then takes one, so under steady bus traffic the lane keeps 72 of the 96
cycles, 13 more than it needs. A locked weight burst can take four cycles in a row, but the bus
traffic is light. Even two channels' full LMS traffic (30 accesses: nine reads and four writes,
then nine reads and four writes with two waits) and one host word in the same window leave the
lane 65 cycles.

The dump register set is single. A dump started in the last data cycles of a slot finishes in the
following window, so the set is free before the next channel can reach its epoch in its first data
cycle.

Epoch and dump
~~~~~~~~~~~~~~

At the end of an integration the lane copies the tap and discriminator sums into the dump register
set in the same cycle as the epoch sample and clears the live sums. It then writes the readout copy
with RO_TIME first, raises ``ev_dump`` with the slot, and the top sets DUMP_READY and, with
LMS_ENABLE, LMS_PENDING. With three of every four cycles the 17 words take about 23 cycles.
Writing RO_TIME first lets the host find a dump that overlapped its burst read, as the interface
explains.

An integration spans at least 1,024 samples, so a channel dumps at most once per block and its
readout copy is not overwritten for at least 4,096 cycles after a dump.

LMS engine
~~~~~~~~~~

The engine takes pending channels lowest number first. For one channel it reads four RO_TAP
words, the four WEIGHT words and CODE_RATE over the lane's store bus, forms 16 regressors of 12
bits, accumulates the predicted response, updates 14 weights and writes the four WEIGHT words back
as one locked burst. On a fast code the update first takes the slope direction out of the
regressors, as the next section derives. The exact rule is in the interface. We budget 96 cycles
per channel:

.. list-table::
   :header-rows: 1

   * - step
     - cycles (budget)
   * - 9 reads, two outstanding, up to 3 cycles of wait each
     - 24
   * - tap scaling, differences and regressors
     - 6
   * - 16 multiply-accumulates, the slope sum and the final saturation
     - 20
   * - 14 projected weight updates, one multiply a cycle
     - 18
   * - 4-word write burst with its waits
     - 10
   * - margin
     - 18

The projection costs no cycle of its own. The slope sum is added up from the first pass's
regressors as they are generated, it is scaled while the response saturates, and the second pass
subtracts its share from each regressor before the regressor register. The multiplier, the
one-cycle multiply-accumulate loop and the 37-step compute schedule stay as they were, and only
the CODE_RATE read is new.

With every channel due in one block the engine needs 18 x 96 = 1,728 cycles at three lanes, well
inside the 4,096 of a block (30 x 96 = 2,880 at five lanes). Dumps arrive at most one per lane per slot, and
three take 288 cycles (five take 480), less than a 608-cycle slot, so the queue empties within each slot. At most
the dumps of two adjacent slots can wait together. A dump is therefore written back within about
8 x 96 = 768 cycles, long before the channel's readout copy can change again. LMS_CYCLES holds the
measured worst case, printed as ``FIGURE lms_cycles``, and it must stay at or below 4,096.

The offset update of release 1.1 reads ten words (five RO_TAP words, the four WEIGHT words and
CODE_RATE), runs one 8 x 12 multiplier through nine products in an 18-step schedule, and writes
WEIGHT word 21 alone, with no lock. That is about 27 cycles of reads, 18 of compute and 4 for the
write with its wait, half of the 96-cycle budget. The sum of ``w[0..3]``, the limit and the new
sum each take a step of their own, because in one step with the compare they missed the clock by
3.3 ns on the routed chip. The release 1.1 testbench's workload run gives ``FIGURE lms_cycles
185`` against 258 for release 1.0.1, and ``FIGURE block_cycles 3651`` for both.

Each product of an 8-bit weight and a 12-bit regressor is at most 2^18 in magnitude
(-128 x -2,048), so sixteen of them stay within 2^22. A 24-bit sum cannot overflow, and the
one-cycle loop is a plain 24-bit add. Saturating to 20 bits once, after the sixteenth product,
keeps cancelling products exact. For example, weights of +100 in segments 0 to 7 and -100 in 8 to
15 with every regressor at 1,000 give exactly 0.

Slope at the tracking point
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``w[7]`` and ``w[8]`` are never updated because, in the segment model, they alone set the
discriminator's slope at the tracking point. With sharp chips and a code error within one segment
of zero, a change of the error flips only samples in segment 7 or 8, so the slope is

   S = 2 A w n / r per chip,

where ``A`` is the wiped amplitude, ``w`` the weight of segments 7 and 8, ``n`` the number of code
transitions in the integration and ``r`` the code rate in chips per sample.

Real transitions are not sharp. The front end can pass no more than the 25.575 MHz of the complex
sample rate, so a transition takes at least one sample period (39.1 ns). On L1/E1 at 1.023 Mcps
that is 0.04 chip, well inside a segment of 1/16 chip. On L5/E5a at 10.23 Mcps it is 0.4 chip, so
the slope is spread over about six segments and segments 7 and 8 carry only 0.125 / 0.4 = 31% of
it. The rest is weighted by ``w[4]`` to ``w[6]`` and ``w[9]`` to ``w[11]``, which the update can
move. The regressors are interpolated from tap differences, and a code error changes all of them,
most of all beside the transition. With the error alternating between ``+e`` and ``-e``, an
update without projection drives the slope term of its predicted response toward zero through the
14 free weights, which turn negative around the transition. In the test below that left 0.347
(direct) and 0.119 (multipath) of the slope on L5/E5a.

Projection on fast codes
^^^^^^^^^^^^^^^^^^^^^^^^

We therefore remove from every correction its part along the direct path's slope direction, so
that whatever the update chases, it cannot turn the slope down through the free weights. At 0.4
chip a sample the ramp of a transition runs from -0.2 to +0.2 chip around the boundary. It covers
segments 5, 6, 9 and 10 completely, as it does 7 and 8, and 0.0125 of the 0.0625 chip of segments 4
and 11. Over the free weights we take the direction

   u = (0, 0, 0, 0, 1, 2, 2, 0, 0, 2, 2, 1, 0, 0, 0, 0),

which counts the covered segments 2 and the part-covered ones 1, so that every entry is a shift.
The part-covered segments get half rather than a fifth of a covered segment's weight, a coarse
match that the results below show to be enough. The squared norm of ``u`` is 18, and 1/18 is
taken as 57/1024, which is 0.2% high (57 = 64 - 8 + 1), so the projection needs only shifts and
adds. The update uses

   P = sum of u[j] x[j],  p = rnd(57 P, 10),  v[j] = sat12(x[j] - u[j] p),

and the correction of ``w[j]`` is ``rnd(y v[j], STEP_SHIFT)``. The response ``y`` is still formed
from the unprojected ``x``, so the update still nulls the predicted response to energy off the
peak. Each correction then has no part along ``u`` apart from the rounding of ``p`` and of the
corrections themselves. The corrections therefore leave ``sum of u[j] w[j]``, and with it the slope
in segments 4 to 11, where the host set it, except for what the rounding lets through.

For example, the L5/E5a direct case at ``+e`` below has the regressors

   x = (-840, -698, -556, -414, -272, -130, 12, 154, 270, 358, 446, 534, 623, 711, 799, 887).

``P`` is -272 - 260 + 24 + 716 + 892 + 534 = 1,634, and ``p = (57 x 1,634 + 512) >>> 10 = 91``.
Segments 4 to 6 and 9 to 11 get ``v`` = -363, -312, -170, 176, 264 and 443, and the other segments
keep ``x``. ``sum of u[j] v[j]`` is -4 instead of 1,634, so the correction moves the slope
direction by 0.2% of what it would have.

On L1/E1 the slope direction lies in segments 7 and 8, which are held anyway, so the L1/E1 vector
is zero and the update is the one without projection. Projecting there as well would only take a
degree of freedom away from the multipath nulling. The spread of the slope depends on the chips per
sample rather than on the band bit, so the engine reads CODE_RATE and projects when it is 2^29 or
more (1/8 chip a sample, a transition over two segments). L1/E1 runs at 0.04 and L5/E5a at 0.4
chip a sample, far on either side.

Test and results
^^^^^^^^^^^^^^^^

We measure against the slope that the host sets, ``S_set``: its ``w[7]`` and ``w[8]`` with the
other 14 weights at 0, on the same signal. After adaptation the slope must stay at or above
``S_set / 2``, a loss of at most 6 dB of loop gain. The interface leaves the code loop to the host
and states no gain margin, so we hold the chip to the margin that a code loop is normally designed
with. For example, the L5 direct case below has ``A = 14``, ``w = 64``, 210 transitions in the 411
chips of one block and ``r = 411/1024``. The segment model gives S = 937,600 per chip, and 31% of
that is about 293,000 with one-sample transitions. The model measures ``S_set`` = 304,640, so the
bound is 152,320 per chip.

The test signals are noise-free, on a 137-chip code, with a code error of 1/16 chip (one segment)
whose sign alternates at every dump. The host weights are ``w[7] = w[8] = 64`` with the others at
0. TAP_SHIFT is the smallest that keeps the prompt taps within 12 bits, and STEP_SHIFT the smallest
for which 2^STEP_SHIFT exceeds the squared norm of the regressors. That is half the step at which
the update diverges, the fastest that a host would use. The multipath cases add a reflection of
half the direct amplitude, 0.25 chip late, and their direct path has an amplitude of 10 so that
both cases of a band take the same STEP_SHIFT. The slope is the difference of the discriminator
readouts at ``+e`` and ``-e`` divided by ``2e``, each with the weights in force at its dump.
L5/E5a runs at 411/1024 chips a sample (the true 0.4 does not repeat in a block), and L1/E1 at
0.04 chips a sample with one epoch of about 3,425 samples per dump.

.. list-table:: Slope after 20,000 updates (``python3 model/lms_slope.py``), magnitudes per chip
   :header-rows: 1

   * - case
     - TAP_SHIFT, STEP_SHIFT
     - weights settle after
     - S_set
     - S after adaptation
     - S / S_set
   * - L5/E5a direct
     - 3, 23
     - 386 updates
     - 304,640
     - 349,160
     - 1.146
   * - L5/E5a multipath
     - 3, 23
     - 375 updates
     - 233,472
     - 225,440
     - 0.966
   * - L1/E1 direct
     - 5, 22
     - 44 updates
     - 3,010,560
     - 2,960,160
     - 0.983
   * - L1/E1 multipath
     - 5, 22
     - 51 updates
     - 2,150,400
     - 1,867,040
     - 0.868

The L1/E1 rows are the same as without projection. On L5/E5a the weights stop after about 380
updates and from then on repeat every two updates. The rounding of the corrections still moves
``sum of u[j] w[j]``, from 0 to 93 (direct) and 240 (multipath, with ``w[10]`` at 127), and here it
raised the direct slope above the set value. The bound is a lower one only, and a loop gain 1.2
dB high is harmless. One or two STEP_SHIFT more leave between 0.73 and 1.32 of the set slope on
L5/E5a (``--slower``).

The testbench's lms_slope run (``tb/run.sh lms_slope``) puts the two L5/E5a cases through the
RTL. It reads the weights after every one of 250 updates and compares them with the model, and it
takes the slope from the readouts after updates 250 and 251, before the weights settle. There the
model and the RTL give 0.959 (direct) and 0.713 (multipath) of the set slope.

The response to the reflection is the mean of the ``+e`` and ``-e`` readouts, and divided by the
slope it is the code error at which the host's loop settles. The same run prints it:

.. list-table:: Code bias at the tracking point, in chips (``python3 model/lms_slope.py``)
   :header-rows: 1

   * - case
     - host weights
     - after adaptation
   * - L5/E5a direct
     - +0.0045
     - -0.0185
   * - L5/E5a multipath, 0.25 chip
     - +0.0929
     - +0.0942
   * - L5/E5a multipath, 0.125 chip (``--delay 0.125``)
     - +0.0452
     - +0.0185
   * - L5/E5a multipath, 0.375 chip (``--delay 0.375``)
     - +0.1051
     - +0.0490
   * - L1/E1 multipath, 0.25 chip
     - +0.0312
     - +0.0106

The update halves the bias of a reflection 0.125 or 0.375 chip late on L5/E5a and takes two
thirds of it off on L1/E1. A reflection 0.25 chip late on L5/E5a is the exception, and its bias
stays at 0.094 chip. Half a tap spacing late, it steepens both outer tap differences alike, as a
stronger direct path would, and moves ``d2`` as a code error does. An update that must keep the
slope cannot tell that apart from a code error. The adaptation also leaves a bias of 0.0185 chip
(about 0.5 m) on the direct L5/E5a signal.

The slope direction is fixed for a transition of about 0.4 chip, which is what L5/E5a gives at
25.575 MSps. Between 1/8 and 0.3 chip a sample it does not fit the spread of the slope: at 0.3 the
slope reverses and at 2^29 exactly it keeps 0.469 of the set slope. No signal of either band runs
at those rates, and LMS_ENABLE is not supported there.

Nulling with the code loop closed
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The figures above hold the code error around the true code phase. A receiver's host closes a code
loop, which settles where the discriminator reads zero, and that is where nulling has to be
judged. We state it as a figure of the closed loop:

* Cases. On each band the direct path alone and 32 reflections: delays of 1/16 to 1/2 chip in
  steps of 1/16, gains of +0.25, -0.25, +0.5 and -0.5 of the direct path (in phase and in
  antiphase), with a direct amplitude of 12 on the 137-chip code of the slope test.
* Loop. A first-order code loop with a noise bandwidth of 1 Hz moves the tracking point by
  ``-G D / S_set`` at every dump, with ``G = 4 B T / (1 + 2 B T)``. L1/E1 dumps once a millisecond
  (``G`` = 0.00399) and L5/E5a once a block (``G`` = 0.000160). Each dump's code error is the
  tracking point plus a Gaussian jitter of 1/32 chip rms, and every readout tap carries noise of
  5% of the prompt tap. A run lasts 200,000 updates, and the bias is the mean tracking point over
  the last tenth, in chips.
* Pass. In every case the bias after adaptation is at most half the bias with the host's weights
  alone plus 0.005 chip, the weights move by no more than one LSB between the last two
  twentieths, and the slope stays within 0.5 and 2 times the set slope.

``python3 model/lms_nulling.py`` measures it on the lane model (taps from a grid of exact
readouts 1/256 chip apart, checked against the model) and fails on a miss. ``--rule released``
runs the released update, ``--rule first-offset`` and ``--rule second-offset`` the earlier
versions of the offset update, ``--rule none`` no adaptation at all, and ``--loop open`` the
open-loop variant. A tenfold loop gain gives the same figures to four places.

.. list-table:: Closed-loop bias, rms over the 32 reflections (``python3 model/lms_nulling.py``)
   :header-rows: 1

   * - band
     - host's weights
     - released update
     - offset update, first version
     - second version
     - third version
     - fourth version
     - cases passing, first to fourth version
   * - L5/E5a
     - 0.0694 chip
     - 0.2598 chip, one case out of lock (1.36 chip)
     - 0.0524 chip
     - 0.0694 chip (not adapted)
     - 0.0694 chip (not adapted)
     - 0.0694 chip (not adapted)
     - 8, 1, 1 and 1 of 33
   * - L1/E1
     - 0.0257 chip
     - 0.0287 chip
     - 0.0098 chip
     - 0.0191 chip
     - 0.0170 chip
     - 0.0239 chip
     - 29, 20, 23 and 1 of 33

The released update makes the closed-loop bias worse on both bands. On L5/E5a a reflection of
half amplitude 0.25 chip late drove the tracking point 1.36 chip off, which is a loss of lock, and
with a tenfold loop gain the rms grew to 2.7 chip. This is a new serious finding against release
1.0.1 (design review, row N1).

No update from these inputs meets the figure on L5/E5a. Once the loop holds the discriminator at
zero, a prediction of its response is zero too, so an update has to estimate the reflection's
response at the true code phase from the four readout taps alone. A reflection shows in them
mostly as a code error and a change of amplitude. What is left is 1.2% of the prompt tap for a
unit reflection 1/8 chip late, 3.9% at 3/16 and 8.2% at 1/4, below the tap noise of a single dump.
The best linear estimate from the taps over 4,000 single reflections (gain within ±0.6, delay up to
0.55 chip, noise-free) reaches 0.0306 chip rms against 0.0569 with the host's weights, and a cubic
one 0.0301. On L1/E1 the four taps of a reflection within 1/4 chip equal those of a code error and
a change of amplitude (to 1e-15 of the prompt tap), so no estimator can separate the two there,
and over the same ensemble the linear estimate reaches 0.0072 chip rms against 0.0209.
``python3 model/lms_bound.py`` prints these figures. They move by about 0.001 chip with the
ensemble's draw and the fit. This is the third well-founded attempt after the plain
update and the slope projection, and the figure stays open on L5/E5a with the first offset
update's 0.0524 chip as its best.

The offset update, which release 1.1 carries, adapts only ``w[0]`` to ``w[3]``. Segments 0 to 3
lie more than 1/4 chip before the transition, where a small code error does not change their
response, so their sum moves the discriminator's zero and leaves its slope alone. The update
estimates the reflection's response from ``tap_i[1..4]`` with a fixed table, and sets the sum of
``w[0..3]`` where their response cancels the estimate, in proportion to the host's ``w[7]`` and
``w[8]``. With ``w[4]`` to ``w[15]`` held, the slope stays within 1.000 to 1.016 of the set slope
at every snapshot, which closes P1 and P3. The exact rule is in the interface (LMS engine, offset
update of release 1.1), which gives its fourth version. The third version took more off the L1/E1
figure, but a review found L1/E1 pairs of a strong short-delay reflection and an opposite one at
0.56 to 0.69 chip that tracked up to 0.006 chip worse than with the host's weights (design review,
W1). With those pairs in the fit no table gains more than the fourth version's 0.0018 chip rms on
L1/E1, and a further review of the fourth version found no case that it makes worse (design
review, X1).

Its first version fitted the table to single reflections up to 0.55 chip and gave the figure's
best rms, but a review found it worse than the host's weights on many cases outside that grid
(design review, O1 to O13). A reflection up to 1.75 chip late still reaches ``tap_i[4]``, so a
table that corrects short delays moves the loop on long ones, and on L1/E1 it could settle 0.23
chip off or lose lock from a start 0.3 chip out. The second version passed the check below as it
then stood, but a further review found two serious faults (design review, V1 and V2). Its table
was not odd, so on the GPS C/A codes whose first sidelobe is +63/1023 a direct L1/E1 signal
settled up to 0.009 chip off. It also left fast channels alone, so an offset adapted on L1/E1
stayed in force for good once the host moved an active channel to L5/E5a. The third version's
odd table made 22 of the 72 short pairs below worse by more than 0.005 chip. We hold the update
to this check:

* Cases. Single reflections of ±0.25 and ±0.5 at 1/16 to 3/2 chip, ±0.75 at 3/4 and 1 chip, six
  pairs, starts of the loop at up to 1/2 chip either side after the weights have settled, host
  slope weights of 16, 32, 64 and 127, a replica with ``w[0..3]`` and ``w[12..15]`` at -16, tap
  noise of 0.125, 0.4 and 0.7 of the prompt tap correlated as the taps share chips, and TAP_SHIFT
  from 2 below to 3 above the band's setting.
* Short pairs (L1/E1). 72 pairs of a reflection of 0.5 to 0.9 at 1/16 to 1/8 chip and one of the
  opposite sign, 0.2 to 0.6 at 9/16 to 3/4 chip, with 12 of them also in the other sign.
* Codes (L1/E1). The direct path and a reflection of +0.5 at 1/4 chip on each of the 32 GPS C/A
  codes, dumped once per 1,023-chip period, and three short pairs on PRN 7 and 15. The dump is 7.5 times longer than the study's, so
  each code gets TAP_SHIFT and STEP_SHIFT from its own direct signal.
* Band switch (L5/E5a). A channel runs 4,000 dumps on L1/E1 with a reflection of +0.5, -0.5 or
  -0.75 at 1/4 chip, which leaves an offset of about -14, +40 or +77 in ``w[0..3]``. CODE_RATE is
  then rewritten to L5/E5a, and the channel continues with the direct path or a reflection of
  +0.5 at 1/4 or -0.5 at 1/2 chip.
* Loop. As in the figure, over 100,000 updates on L5/E5a and 20,000 on L1/E1 (16 and 80 time
  constants of the loop), on a grid of readouts to 1 chip either side (1/2 chip for the C/A
  codes). The 4,000 dumps before a band switch are 16 time constants of the L1/E1 loop, and the
  offset settles within a few tens of dumps.
* Pass. No bias larger than with the host's weights by more than 0.005 chip, none beyond 0.1 chip
  where the host's is within it, a loop slope of 0.5 to 2 times the set slope, and no loss of
  lock that the host's weights avoid. After a band switch the bias must be within 0.005 chip of
  the host's.

``python3 model/lms_nulling.py --robustness`` runs it in about 12 minutes on two processes and
prints ROBUSTNESS PASS or FAIL. The table is fitted with penalties on every one of those
reflections, on a drawn ensemble of 1,500 single and paired reflections up to 1.75 chip late, on
1,500 short pairs like those above, and on the table's sensitivity to a code sidelobe of 3% of the
prompt tap. The figure's reflections are also settled on codes whose sidelobes at lags 1 and 2
take the C/A values of -65, -1 and +63 in 1,023, with any direct bias and any reflection made
worse as penalties (``--fit``). The fit gives ``C = (-13, 24, -25, 16)``. The third version's
table came out odd, which gives no estimate on taps that are symmetric about the prompt, but held
to an odd table the fit with the short pairs gives ``(0, 1, -1, 0)``. The fourth version's table
moves a direct signal on the 32 C/A codes by at most 0.0005 chip. The estimate is also
forced to 0 while ``tap_i[0]``, 1.25 chip late, holds more than 1/4 of the amplitude term, which
happens with a reflection later than about 3/4 chip and with heavy tap noise.

.. list-table:: Robustness check (``python3 model/lms_nulling.py --robustness``), 163 cases on L5/E5a and 293 on L1/E1
   :header-rows: 1

   * - rule
     - L5/E5a, cases passing
     - L1/E1, cases passing
     - L1/E1 rms over the 96 single reflections
   * - host's weights alone
     - 163
     - 293
     - 0.0207 chip
   * - offset update, first version (``--rule first-offset``), before the short pairs
     - 111
     - 170 of 218
     - 0.0481 chip
   * - second version (``--rule second-offset``), before the short pairs
     - 154
     - 214 of 218
     - 0.0171 chip
   * - third version
     - 163
     - 269
     - 0.0163 chip
   * - fourth version
     - 163
     - 293
     - 0.0200 chip

The second version fails every band-switch case, by up to 0.085 chip, and the direct signal on
PRN 7, 15, 21 and 24, by up to 0.0089 chip. The third fails 22 short pairs, by up to 0.0011 chip
beyond the limit, and two short pairs on PRN 7 and 15 (0.0026 chip beyond on PRN 15). With the fourth, the direct bias on every
C/A code stays within 0.0005 chip of the host's, and a reflection of +0.5 at 1/4 chip goes from
0.032 to 0.035 chip of bias with the host's weights to 0.028 to 0.031 chip (0.012 to 0.019 with the
third). After a band switch the bias equals the host's to four places, because the first dump on
L5/E5a clears the offset.

On L5/E5a a table fitted this way gains nothing, 0.0692 against 0.0696 chip rms on the figure's
reflections in the fit's own model (``--fit``). The update therefore holds ``w[0..3]`` of
channels with CODE_RATE of 2^29 and more at 0, and the figure there stays at the host's 0.0694
chip. On L1/E1 the figure goes from 0.0257 to 0.0239 chip, where the first version reached
0.0098, the second 0.0191 and the third 0.0170, and the loop's slope stays within 0.70 to 0.96 of
the set slope. The gain shrinks with tap noise. A reflection of +0.5 at 1/4 chip loses 0.0035 of
its 0.033 chip of bias at 0.125 of the prompt tap, 0.0012 at 0.4 and 0.0007 at 0.7 (about 45, 35
and 30 dB-Hz in 1 ms), and no noise case gets worse by more than 0.0005 chip.

Leaving every weight as the host set it (``--rule none``) remains the fallback. It fixes N1, P1
and P3 as well, and it gives the host's figures in every table above, because both runs draw the
same noise. It passes every case of the check, and it gives up only the 0.0018 chip rms that the
fourth version takes off the L1/E1 figure. Release 1.1 carries the fourth version, which makes no
case of the check or of its review worse than the host's weights do.

Host access
~~~~~~~~~~~

The SPI front end runs on SCLK and hands each complete word to the CLK domain through a toggle
synchronizer with held data. The bridge decodes the address and either serves a global register
or queues a request for the store-bus arbiter of the addressed lane. Each lane has one arbiter at
the center, which mixes host and LMS requests. A host request goes ahead of the LMS engine word by
word and may pass between the words of a weight burst. The arbiter keeps at most four requests
outstanding at a lane. Read data returns to the bridge and crosses back to SCLK the same way.

Memories
--------

Every SRAM sits behind a wrapper in ``rtl/common`` that ties off the BIST port, ties A_DLY high and
registers nothing. Each read port feeds a register placed at the macro's pins. The only logic in
between is the sample buffer's bank multiplexer ahead of S0, which the 3.85 ns left after a
256x64 read allows (see the timing budgets).

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - contents
   * - sample buffer
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 2
     - ping-pong banks, four samples a word
   * - code memory
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 1 per lane
     - six codes of 160 words, 64 chips a word
   * - channel store
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 1 per lane
     - six channel regions of 42 words

A code slot of 160 words holds 160 x 64 = 10,240 chips. The longest code (E5a, 10,230 chips) plus
the five chips that the lane reads past the end needs 10,235, so every supported code fits. Six
slots use 960 of the 1,024 words. The store holds six regions of 42 words, 252 of its 256.

RST_N leaves every SRAM undefined. A reset that falls while an address or enable is changing can
disturb a row, and timing analysis does not check that case, so we promise nothing about the
contents and the host reloads codes and regions after every reset.

The figures below are read from the kit's Liberty (slow corner, 1.08 V, 125 C) and LEF files. Read
times are clock to A_DOUT at a 29 ps clock edge and 5 fF, with the full range of the table in
brackets.

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - area (um2)
     - with 20 um halos (um2)
     - slow read rise / fall (ns)
   * - 1024x64
     - 784.48 x 336.46
     - 263,946
     - 310,384
     - 7.31 / 7.19 (7.17 to 7.58)
   * - 256x64
     - 784.48 x 118.78
     - 93,181
     - 130,911
     - 5.18 / 5.07 (5.04 to 5.46)
   * - 256x32
     - 416.64 x 118.78
     - 49,488
     - 72,505
     - 5.16 / 5.04 (5.02 to 5.44)

The input pins need care too. At the slow corner and 62 ps edges, A_ADDR, A_DIN and A_BM need
0.70 to 1.02 ns of hold (0.28 to 0.39 ns at the fast corner), more than a flop's clock to output.
Expect one or two delay cells on every address and data pin, over a thousand cells across the
ten macros, and count them in the synthesis record. A_MEN and A_WEN need up to 0.45 ns of setup,
while A_ADDR setup is negative.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - clocks
   * - CLK
     - pad CLK
     - 9.775 ns
     - everything except the SPI front end
   * - ADC_CLK
     - divide-by-4 register on CLK, out on pad ADC_CLK
     - 39.1 ns
     - the converter only, no register inside
   * - SCLK
     - pad SCLK
     - 40 ns, asynchronous
     - SPI shift and frame logic

The CLK pad sits in the middle of the south edge, where the upright gap between the top's square
and lane 2 meets the pad ring. Two sg13g2_buf_16 carry its clock north to the crossing
(``lane_clock.tcl``). From there each lane's clk pin has a buffer of its own beside the pin, and
the tree that the builder makes for the top hangs behind four sg13g2_buf_8 of delay. The top's
registers on the far side of each lane pin hang on a tree of their own that leaves the trunk
beside the lane buffers, so that they are clocked with the lane's port registers, which the
lane's view puts 1.54 ns (slow) and 0.72 ns (fast) behind its clk pin. Most of them sit behind a
clock gate, so every register of such a group is the same number of stages from the trunk: a
gated register keeps its gate, whose branch is built again as leaves of at most eight, and the
ungated ones get a gate of their own with its enable tied high. The gates are then delayed to the
latest one, and the chain ahead of the group to the lane, on placement parasitics. Those put the
long unbuffered wires of the lane branches and the lane's port registers later than the routed
chip has them, so the groups come out late at the slow corner. A session of the routed-chip ECO
of its own (``port_trim.tcl``, after the functional session) reads the flat port-register skew
of the routed chip at both corners and takes whole sg13g2_buf_8 stages off each group's chain,
or adds them, to make the largest offset of any pair of the group as small as it can be. Where
the chain alone leaves a pair more than 0.2 ns from its lane, stages go ahead of the group's
clock gates as well, as many for each gate as suit it best. A second such session reads the
first one's routed result and trims again, since a trim can move a group by more or less than
the stage delays that it counts with. The ADC_CLK
divider sits in the spine beside its pad. SCLK has a small local tree in the SPI front end.

Clock gates use the ``clock_gate`` wrapper (sg13g2_slgcp_1), with the test enable on SCAN_EN.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - asserts
     - clears
     - minimum length
   * - RST_N
     - asynchronously, everywhere
     - every flop of both domains but ``frame_open``, memories excepted
     - 100 ns
   * - CS_N high
     - asynchronously, SCLK domain
     - the bit counter and frame state only, ``frame_open`` included
     - 200 ns between frames

RST_N reaches the CLK domain through ``reset_sync`` and leaves reset on the second or third CLK
edge after it rises, the third when it rises inside the recovery window of the synchronizer's
flops. The SCLK side is cleared directly. Every flop clears at once, so the 100 ns only has to
cover the pad, the flops' minimum pulse width and two CLK edges in the synchronizer, with margin.

CS_N high is the SCLK domain's own reset. It cannot lose a complete word, because the toggles and
held words are reset by RST_N only. The 200 ns gap is 20 CLK cycles, the length of the read path,
so a word fetched for a frame that has ended is back before the next frame begins. The CLK domain
has no reset of its own apart from RST_N.

``frame_open`` in the SPI front end marks a frame in progress. It is set at every SCLK rising edge
while CS_N is low and cleared by CS_N high alone, so it is the one flop that RST_N leaves as it is
in functional mode. At power-up it is unknown until CS_N has been high once. In scan shift RST_N
clears it like the rest of the SCLK side, and CS_N no longer does. The flag stays low for as long
as CS_N is high, and the bridge needs it low on two of its samples, under three CLK periods
(29.3 ns), so it sets no tighter limit than the 200 ns between frames.

No port accepts a transfer while its logic is in reset. While RST_N is low, ADC_CLK, MISO, IRQ and
EPOCH are low and SPI frames are ignored. After a reset the bridge drops every word, and answers
reads with 0, until it has seen ``frame_open`` low on two CLK cycles running. A frame that had an
SCLK rising edge before RST_N rose, because the reset cut it or it started during the reset, keeps
the flag high to its end and is never decoded. A frame whose CS_N fell before RST_N rose but whose
first SCLK edge comes later is counted from its first bit, and it is taken or dropped as a whole,
depending on whether the bridge saw the flag low before that edge. The host avoids this case by
keeping CS_N high for 200 ns after RST_N rises. The bridge needs at most seven CLK periods
(68.4 ns) of it: up to three edges in ``reset_sync``, three until the flag's synchronizer and its
delayed copy both hold samples taken after the reset (their reset values are ignored, because the
flag keeps its value through RST_N), and one to set its enable. The flag itself falls within a few
nanoseconds of CS_N rising, long before the synchronizer's first sample. The top sends no store-bus request before
the lanes leave reset, which happens on the same CLK edge as the top.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - crossing
     - method
   * - SCLK to CLK, each word
     - toggle through ``sync_2ff``, held data
   * - SCLK to CLK, frame end
     - ``frame_open`` through ``sync_2ff``, counted on its second low cycle
   * - CLK to SCLK, read data
     - toggle through ``sync_2ff``, held data
   * - PPS
     - ``sync_2ff`` and a rising-edge detector
   * - RST_N release
     - ``reset_sync``
   * - ADC_D
     - not a crossing, ADC_CLK is derived from CLK

Held data is stable before its toggle changes and stays so until the receiving side has taken it,
so each crossing is constrained by a maximum delay of one CLK period rather than cut.

The CLK side takes nothing from the CS_N pin, which is timed against SCLK alone (its input budget
and the recovery and removal checks of the flops it clears). The frame end leaves the SCLK side as
the register ``frame_open``, under the same one-period bound as the toggles. The flag falls through
its asynchronous clear, which the timer does not follow, but that fall takes the same cell and wire
as the clocked rise that the bound holds. The last word's toggle changes at least 5 ns before CS_N
rises, the SPI hold time, and can still resolve one CLK cycle later than the flag. The bridge
therefore counts a frame as closed only on the flag's second low cycle, so every word of the frame
reaches it ahead of the frame end.

The ADC_D path is a multicycle path of 3 for setup and 2 for hold from ADC_CLK to CLK, because the
capture register is a CLK register enabled by the sample phase, at the edge that ends phase 2. An
assertion in the RTL checks that the capture enable fires in that phase only.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - TEST_MODE
     - SCAN_EN
     - CLK
     - notes
   * - ``func``
     - 0
     - 0
     - 102.3 MHz
     - SCAN_OUT held at 0
   * - ``scan_shift``
     - 1
     - 1
     - 25 MHz
     - SCLK-domain flops on CLK, RST_N direct

In scan shift a ``clock_mux`` puts the SCLK-domain registers on CLK, and CS_N no longer clears them.
The CLK-domain reset comes straight from RST_N while TEST_MODE is 1, so a 0 shifting through the
synchronizer cannot reset the chains.

Partitions and sizes
--------------------

.. list-table::
   :header-rows: 1

   * - level
     - contents
     - estimated cells
   * - ``corr_lane``
     - the five lane units, code memory, channel store, port registers, scan chain
     - 14,875
   * - ``kariba_chip``
     - capture, sample buffer and sequencer, broadcast stations, store-bus arbiters, LMS engine,
       registers and IRQ, PPS and sample counter, SPI front end and bridge, resets, test control
     - 9,154

The estimate is the count of logic cells from the first synthesis of the full RTL (buffers, ties,
pads and SRAMs left out), and the counts and their arithmetic are in ``runs/first_synthesis.rst``.
Before any RTL existed the plan had put the lane at 6,400 cells and the top at 8,000.

``LANES`` is a parameter of ``kariba_core``, allowed from 3 to 5 (18 to 30 channels, 8 to 12
SRAMs). It is set to the count that brings the total nearest 33,000 cells. The top grows by one S1
bank and one arbiter per lane, a few hundred cells, which does not change the choice:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - total logic cells
   * - 3
     - 3 x 14,875 + 9,154 = 53,779
   * - 4
     - about 4 x 14,875 + 9,400 = 68,900
   * - 5
     - about 5 x 14,875 + 9,600 = 84,000

So ``LANES`` is 3: 18 channels, eight SRAMs and the three-lane floorplan below.

Every lane port is registered inside the lane, so the top sees a flop at each lane pin. The port
list is in the interface.

Floorplan
---------

Core and die
~~~~~~~~~~~~

The core is square. It is sized so that the scan-inserted cell area is 52% of the area that
macros and their halos leave free, counted flat over both levels, and it is fixed at RTL freeze.
At freeze the routed cells came to 1,253,151 um2 (three lanes of 335,965 um2 and the top's
245,256 um2, decoupling and filler cells left out), and the eight SRAMs with their 20 um halos
take about 1,336,000 um2. At 52% that is a core of about 1,937 um, rounded down to the grid::

   side = 64 x 30.24 = 1,935.36 um                (3.746 mm2)
   die  = 1,935.36 + 2 x 355.2 = 2,645.76 um      (7.000 mm2)

The side is a whole number of 30.24 um, the common multiple of the 0.48 um site and the 3.78 um
row, so the channels stay on the placement grid. The 355.2 um margin holds the core ring (35 um),
the pad cells (180 um), the 70 um bond pads and the 70 um seal-ring offset. Each side has about
2.0 mm between the corner cells, and the west side's 19 pads take 105 um each.

The lanes are 941.76 x 941.22 um, so three of them leave two narrow channels::

   1,935.36 - 2 x 941.76 = 51.84 um   (upright, between lanes 0 and 1)
   1,935.36 - 2 x 941.22 = 52.92 um   (across, between lanes 1 and 2)

The flat utilization that each run reaches is reported by ``make flat-utilization``, which also
holds the core to this outline.

RTL freeze
~~~~~~~~~~

The RTL was frozen at the chip's first whole sign-off run (``runs/kariba_chip_route2.rst``), and
the outline above is fixed from that run's figures. Closure changes the RTL in place after freeze
where a report, a review or a failing test calls for it, and each such change is recorded with its
reason in ``runs/``. Flow changes are ordinary closure work. Only a change that is asked for as an
ECO goes as one: a script on the frozen database, with any RTL or test change as a patch in
``eco/`` that make applies to a copy, and a sign-off configuration of its own with the same limits
and a ``[frozen]`` table.

Lanes and channels
~~~~~~~~~~~~~~~~~~

The lanes take three quadrants, with their port corners brought to the center by mirroring. The
south-west quadrant has no lane and holds every top unit. Its north-east corner is the crossing
where the three port corners meet.

.. list-table::
   :header-rows: 1

   * - lane
     - quadrant
     - orientation
     - scan chain
   * - 0
     - north-west
     - R0
     - 0
   * - 1
     - north-east
     - MY
     - 1
   * - 2
     - south-east
     - R180
     - 2

Chain 3 has no lane and runs through its two top segments only.

::

                         north pads (test, scan)
     +---------------------------+ +---------------------------+
     |  code memory, pins down   |S|   code memory, pins down  |
     |  lane 0                   |O|                   lane 1  |
     |  store         st, scan + | | + st, scan        store   |
     |              bc, st_rdata | | bc, st_rdata              |
     +---------------------------+ +---------------------------+
   W | buffer 1  ======== S0 ==> crossing  S1 lane 1 / S1 lane 2 | E
     | spine, capture     | arbiters, +---------------------------+
     | buffer 0           | S1 lane 0 | + st, scan               |
     |                    |           |   bc, st_rdata    lane 2 |
     |   LMS engine       |           |                          |
     |   host: registers, SPI, PPS,   |   code memory, pins up   |
     |   EPOCH                        |                          |
     +--------------------------------+---------------------------+
                      south pads (CLK, RST_N, PPS)

Inside the north-west lane the code memory runs along the outer north edge with its pins facing the
logic, and the store sits on the south side away from the port corner, pins also toward the logic.
The lane's ports leave at its port corner on two edges. The south edge carries the broadcast and
the read side of the store bus (``st_rdata``, ``st_rvalid``) with the dump events, and the east
edge carries the request side of the store bus and the scan pins. The facing east edges of lanes 0
and 1 then put 104 nets and the north pads' 14 test and scan nets through the 51.84 um channel,
within its 216 upright tracks on Metal2 and Metal4. With the read side on the east edge too, 217
nets did not fit (*Kariba-COR design review*, fourth review, F1). On the south edge the 37
read-side pins take the 50 um next to the corner and the broadcast and clock pins the 110 um
beyond them. With the read side behind the broadcast pins, the replies of lanes 1 and 2 had to
cross the broadcast's pin span, whose horizontal tracks the S1 banks fill, and global routing
sent 23 of them round lane 2 (*Kariba-COR design review*, release 1.0 runs, R1).

The two sample buffers stand against the west core edge at the top of the south-west square, the
upper one in R0 20 um under lane 0 and the lower in MX, so that both pin rows face a 160 um spine
between them and the spine's east end is close to the crossing. The buffers block every routing
layer across their width, so all of the spine's wiring runs between them and leaves at its east
end. With an 80 um spine global routing overflowed there. Fences keep the units where the data
flow wants them:

.. list-table::
   :header-rows: 1

   * - fence
     - units
     - place
   * - ``spine``
     - capture, buffer spine and S0, buffer sequencer, the buffers' tie cells
     - between the buffers, 784 x 156 um
   * - ``crossing``
     - S1 bank of lane 0, the three store-bus arbiters, the dump registers, the reset
       synchronizer
     - the pocket east of the buffers under lane 0's port corner, 189 x 418 um
   * - ``station_1``, ``station_2``
     - S1 banks of lanes 1 and 2
     - the four upper and the four lower rows of the east channel beside those lanes' broadcast
       pins, from 60 um into the channel, past the read-side pins, and 640 um long
   * - ``centre``
     - LMS engine
     - 690 x 320 um under the buffers and the pocket
   * - ``host``
     - registers, PPS and sample counter, EPOCH, SPI front end and bridge
     - 430 x 210 um along the south edge, beside the CLK and RST_N pads
   * - ``north``
     - the four SCAN_OUT gates
     - north end of the upright channel between lanes 0 and 1
   * - ``miso``
     - the MISO register
     - the upper rows of the east channel's last 40 um, the nearest rows to the MISO pad

The fences hold the units during global placement only and are released before legalization,
because the detailed placer's group legalization packs a fence's cells against its ends.

The broadcast leaves the spine eastwards to the crossing. Lane 0's S1 bank sits under lane 0's
broadcast pins, and one copy of the broadcast enters the east channel, where the S1 banks of
lanes 1 and 2 sit between the two lanes' facing broadcast pins. The store buses are short runs
from the arbiters in the pocket to the port corners, and the readout path runs from the arbiters
to the SPI bridge in the host fence and on to the east pads through the east channel.

Power
-----

Signals use Metal1 to Metal5 and the grid uses Metal5, TopMetal1 and TopMetal2. Metal5 straps run
across the SRAMs, whose supply pins stand upright on Metal4. TopMetal1 straps run upright and
TopMetal2 straps across. The lane's grid ends on TopMetal1 pins. The top adds a core ring and
TopMetal2 straps over the whole core, joined to the lanes' TopMetal1 pins. In the top's rows each
net's TopMetal1 straps stand 37.8 um apart, so a Metal1 rail carries the current of at most
18.9 um of row on either side of a via stack. At 75.6 um the densest host rows drew 121% of
Metal1's DC limit in the vector-less estimate at 20% activity.

Each of the eight core supply pads has its own strap to the core ring (``supply_pads.tcl``). A
VDD pad's rail pin is on TopMetal2 and a VSS pad's on TopMetal1, the only layers that the pads
leave open on their core side. On the east edge the ring's sides are TopMetal1, and a TopMetal2
strap crosses both; a VSS strap starts on TopMetal1 at the pin and turns to TopMetal2 just outside
the pad. On the south edge the ring's sides are TopMetal2: the VDD strap runs straight onto the
outer VDD ring, and the VSS strap runs on TopMetal1 under it to the inner VSS ring. Each strap
keeps 3 um from the other net's shapes, is laid as strips of at most 28 um with 3 um slits
between them (the kit's slit rule starts at 30 um), and joins its ring through TopVia2 arrays of
its own. The
IR-drop check takes the eight pads as its sources, each on its strap over the pad's pin.

The static IR-drop limit of 3% per rail is split between the levels because their drops add. A lane
may drop 1% (12 mV of 1.2 V) from its pins to its cells, and the top 2% (24 mV) from the pads to the
lane pins and its own cells. Core supply pads are on the east and south edges only, so the
north-west lane is the farthest from them and is where the top's share is checked hardest.

A project script holds every grid segment and via to the DC current density in the technology LEF
(for example 2 mA per um of width on Metal2 to Metal5, 15 on TopMetal1 and 16 on TopMetal2), using
the currents of the IR-drop run.

Pads
----

Each side is listed in pad order (west and east from south to north, north and south from west to
east).

.. list-table::
   :header-rows: 1

   * - side
     - pads
     - count
   * - west
     - ADC_D[0] to ADC_D[7], IOVSS, ADC_CLK, IOVDD, ADC_D[8] to ADC_D[15]
     - 19
   * - north
     - SCAN_IN[0] to SCAN_IN[3], TEST_MODE, IOVDD, IOVSS, SCAN_EN, SCAN_OUT[0] to SCAN_OUT[3]
     - 12
   * - east
     - VDD, VSS, MOSI, CS_N, SCLK, VSS, VDD, IOVSS, EPOCH, IRQ, MISO, IOVDD
     - 12
   * - south
     - VDD, VSS, RST_N, IOVSS, CLK, IOVDD, PPS, VDD, VSS
     - 9

That is 36 signal pads and 16 supply pads: four core pairs (two on the east, two on the south) and
four I/O pairs (one on each side). The 56-lead QFN has 14 leads a side, so ADC_D[15] and ADC_D[14]
bond to the two westmost north leads and ADC_D[0] to ADC_D[2] to the three westmost south leads.
The north side then uses all 14 leads, and the east and south each leave two open. *Pad ring and
bonding* gives every pad its lead and the rules for wire length, angle and order, which the
bonding check in ``scripts/bonding`` holds the placed chip to.

Outputs use sg13g2_IOPadOut16mA, as the plan gives. Into 10 pF at the slow
corner it takes 4.3 to 4.4 ns with a 3.75 ns edge. Its Liberty limit (2.1 pF at slow) lies below any
board load, so each output pad pin is listed as a macro pin in the sign-off configuration with that
reason, held to the range of its tables, and timed with the real edge.

Timing budgets
--------------

Every clock has 0.3 ns of setup and 50 ps of hold uncertainty and 5% OCV. Setup is checked at the
slow corner (1.08 V, 125 C), hold at slow and fast. Every output drives 10 pF.

.. list-table::
   :header-rows: 1

   * - port
     - mode
     - reference
     - input or output delay (ns)
   * - ADC_D
     - func
     - ADC_CLK at its pin
     - input max 14.0, min 4.0
   * - MOSI, CS_N
     - func
     - SCLK rising
     - input max 30.0, min 5.0
   * - MISO
     - func
     - launched on SCLK falling, taken on the next rising edge
     - output max 8.0, min 0.0
   * - IRQ, EPOCH
     - func
     - CLK at its pad
     - output max -2.225, min 0.0
   * - SCAN_IN, SCAN_OUT
     - scan_shift
     - CLK at 40 ns
     - input and output max 30.0, min 0.0
   * - ADC_D, MOSI, CS_N, SCLK, PPS, ADC_CLK, IRQ, EPOCH
     - scan_shift
     - CLK at 40 ns
     - input and output max 30.0, min 0.0
   * - MISO
     - scan_shift
     - CLK falling at 40 ns, the edge that launches it
     - output max 30.0, min 0.0

PPS and RST_N are asynchronous and get only a bounded delay. No multicycle or false path lies
inside one clock without a proof or an assertion.

In the estimates below we take 1.5 ns for a clock tree until the real one is built, and the pad
figures from the kit's slow Liberty (0.13 ns into the core for a rising input, 4.3 ns for an
output into 10 pF).

SRAM reads
~~~~~~~~~~

A read leaves the macro's clock pin and must reach the register at its pins within the period,
less uncertainty, 5% OCV on the read and the flop's setup (0.19 ns)::

   code memory, typical entry   9.775 - 0.3 - 1.05 x 7.31 - 0.19 = 1.61 ns
   code memory, worst entry     9.775 - 0.3 - 1.05 x 7.58 - 0.19 = 1.33 ns
   sample buffer and store      9.775 - 0.3 - 1.05 x 5.18 - 0.19 = 3.85 ns

What is left covers wire and clock skew, and for the sample buffer also the bank multiplexer.

The code memory's output register therefore sits beside its pins and nothing else uses that
cycle.

Converter capture
~~~~~~~~~~~~~~~~~

ADC_CLK rises at the CLK edge that starts sample phase 0 (time 0), and the capture register takes
ADC_D three edges later, at 3 x 9.775 = 29.325 ns. At the chip's pins the word is valid from 14 ns
after ADC_CLK (1 ns out, 12 ns in the converter, 1 ns back) until 4 ns after the next ADC_CLK edge,
that is 39.1 + 4 = 43.1 ns. Before pad and clock-tree delays this leaves

   setup 29.325 - 14 = 15.3 ns, hold 43.1 - 29.325 = 13.8 ns.

The ADC_CLK output path (tree, clock to output and 4.3 ns of pad) delays the converter's clock by
about 6.4 ns, which comes off the setup side and leaves about 8 to 9 ns. The hold multicycle of 2
checks against the edge that raises ADC_CLK rather than the one before it, one period stricter
than needed, and still shows over 6 ns.

SPI first read word
~~~~~~~~~~~~~~~~~~~

We count from the SCLK rising edge that takes the last address bit. At 25 MHz the 8 dummy bits
take 320 ns, and the first read bit leaves on the falling edge 20 ns later, 340 ns after the last
address bit. The shift register loads the word on the rising edge at 320 ns, and the return
synchronizer needs two SCLK edges before that, so the CLK side must raise its return toggle by
320 - 80 = 240 ns, which is 24 CLK cycles.

The CLK-side path, forward synchronizer included, is about 11 registered cycles, at most 3 cycles
of store wait and a cycle or two at the arbiter. We target 20, which leaves 4 cycles for
synchronizer uncertainty. The spi run checks every first word against this.

IRQ and EPOCH
~~~~~~~~~~~~~

Both outputs must be valid 12 ns after the CLK edge at its pad. Against the next edge that is an
output delay of 9.775 - 12 = -2.225 ns. The path is the CLK pad (0.13 ns), the tree (1.5 ns), clock
to output (0.45 ns), some wire and the output pad (4.3 ns), about 6.7 ns, so about 5 ns remain.
Both change only in sample phase 0 and hold for four cycles.

Scan pads
~~~~~~~~~

The scan pads keep the rules of a 50 MHz system-synchronous interface while shifting at 25 MHz.
At 50 MHz the 20 ns period leaves 10 ns inside the chip each way, so at 40 ns the tester takes the
other 30 ns (input and output delay 30.0). SCAN_OUT takes about 7 ns of its 10 ns, on the same
path as IRQ with one AND gate more.

Broadcast latency
~~~~~~~~~~~~~~~~~

The latency is counted from the CLK edge at which the sequencer's read-address register launches
the read.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - place
   * - 0
     - read address launched
     - sequencer, spine
   * - 1
     - SRAM takes the address
     - sample buffer
   * - 2
     - S0, the read bank's word through the bank multiplexer
     - spine, at the macro pins
   * - 3
     - S1, one bank per lane
     - center, beside each port corner
   * - 4
     - lane input register
     - lane port corner
   * - 5
     - correlator first stage
     - lane

Every lane has the same stations, so every lane sees a word in the same cycle, 5 cycles after its
address launched. The requirement allows 6, so one more station can be added if routed timing
needs it.

The lane-latency simulation (``make latency-sim``) checks this on the chip's netlist, with each
lane instance resolved to the lane's own netlist. Its testbench drives only the pins. It resets
the chip, reads ID, writes channel 0 of every lane and starts it, and the converter model then
puts the word 0xE1E19696_3C3C5A5A at word 0 of the block after the first active one. A channel
must be active, because the lane loads its band select only for an active channel. The launch is
taken from the sequencer's read-address register, with the read bank's pins presenting that
address, and the arrival from the first stage of each lane's carrier NCO. The run passes when
every lane takes the word in the same cycle, exactly 5 cycles after its launch, in all six slots.
Registers get 0.1 ns from clock to output, the SRAM model keeps its 1 ns, and every other delay is
zero, so that the clock tree cannot race the data.

.. list-table::
   :header-rows: 1

   * - chip database
     - lanes 0, 1, 2 after the launch
     - result
   * - placed (3_place)
     - 5, 5, 5 cycles
     - pass
   * - with the clock tree (4_cts)
     - 5, 5, 5 cycles
     - pass
   * - 4_cts with one more register on lane 1 (``make latency-sim-bad``)
     - 5, 6, 5 cycles
     - fails, as it must

The lane is the routed one in every row, so the number stays at 5. The chip's routed run is still
to come. An option with OpenSTA's cell delays (``LATENCY_SDF=1``) does not work yet: with it the
chip does not answer the first SPI reads, which has not been diagnosed.

Bus plan
--------

The SRAM strips block Metal1 to Metal4, so the long buses follow the spine, the crossing pocket
and the east channel, and cross no SRAM. The sample broadcast runs from S0 at the spine's east
end to lane 0's S1 bank in the pocket and, as one copy, into the east channel to the S1 banks of
lanes 1 and 2. The store buses are short runs from the arbiters in the pocket to the port
corners, and the readout path runs from the arbiters to the SPI bridge in the host fence and on
to MISO through the east channel. The table below is written by ``make bus-plan`` from the routed,
extracted chip, and the picture shows each bus's routes over the chip.

.. include:: bus_plan_table.rst

.. image:: bus_plan.png
   :width: 100%

Scan
----

There are four chains. Chain ``k`` runs from SCAN_IN[k] through a top segment, then through the
chain of each lane ``i`` with ``i mod 4 = k``, then through a second top segment that ends near the
north pads. SCAN_OUT[k] is the chain end ANDed with TEST_MODE, so the outputs stay at 0 in
functional mode. No chain ends on a synchronizer's first stage, and the SRAMs are not scanned.
With three lanes chain 3 has no lane and holds top flops only. The chain lengths come from the
routed databases, through which ``make scan-sim`` shifts a pattern at 25 MHz. The SPI front end's
MISO shift register (32 flops) shifts on the falling edge of CLK in scan shift. Its flops stand
together in chain 0, behind a lockup latch (``scan_lockup_0``, open while CLK is low) where the
rising-edge flop ahead of them feeds the first, so that chain 0 too shifts one bit a cycle. The
falling-edge flops hand their bit on to a rising-edge flop half a cycle later, which needs no
lockup.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - shift cycles
   * - 0 (480 top flops, one lockup latch and lane 0)
     - 2,828
     - 2,828
   * - 1 (481 top flops and lane 1)
     - 2,829
     - 2,829
   * - 2 (480 top flops and lane 2)
     - 2,828
     - 2,828
   * - 3 (481 top flops)
     - 481
     - 481

Each lane contributes 2,348 flops.

The chains' links into the SPI front end exist only in scan shift, where the front end runs on
CLK, so they are timed in scan_shift alone and get a hold repair of their own in that mode.

Files of release 1.1's ECO
--------------------------

The files of release 1.1's functional ECO on the routed chip of release 1.0.1 (``eco/``,
``flow/kariba_chip_eco/``, ``designs/kariba_chip_eco.json`` and ``signoff/kariba_chip_eco.toml``)
are kept in the tree but are not part of the build or of CI. They run at commit f34f9cd, where
``make signoff`` builds release 1.1. The offset update that they patch in is part of ``rtl/``.

Test plan
---------

The testbench (``tb/kariba_tb.sv``) checks the chip against a reference model written from the
interface. Its runs are:

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - workload
     - every channel (18) in real time, started at a host-given block (one at chip 512 of a 1,023-chip
       code), against the model. Prints BLOCK_CYCLES and LMS_CYCLES and gives the activity for
       power
   * - code
     - codes of 128 to 10,230 chips in every slot, with the five padding chips
   * - resets
     - RST_N alone and with CS_N, at 100 ns, in mid-traffic and in each cycle of a crossing, then
       an access in the first cycle after, with the memories filled with random data after every
       reset and reloaded
   * - spi
     - every first read word against the SCLK load edge, CS_N rising 5 ns after the last edge,
       frames of one to three words, aborted reads, resets released mid-frame
   * - pps_epoch
     - PPS latency and phase, EPOCH across a period reload with a short period
   * - collisions
     - every row of "Where requests meet" in the interface, including a dump at every word of a
       readout burst and host writes to owned words of an active channel
   * - slot_edges
     - epochs on the last samples of one slot and the first of the next
   * - lms_limits
     - saturated weights and full-scale taps, cancelling products (the +100/-100 case)
   * - lms_slope
     - the L5/E5a slope cases over 250 updates with every weight write against the model, and
       the slope after them against the bound
   * - limits
     - the limits of every register field and address range

Outside the testbench come the scan shift simulation through every chain (``make scan-sim``),
the four-state reset simulation on the RTL and the netlists (``make reset-sim`` and
``make reset-sim-netlist``), the routed-netlist lane-latency simulation, the bonding check, the
slope study of the reference model over 20,000 updates (``python3 model/lms_slope.py``), and chip
sign-off with 10 pF on every output.

Where the figures come from
---------------------------

The cell counts, ``LANES`` and the three-lane floorplan come from the first synthesis and the
placed runs recorded in ``runs/``. BLOCK_CYCLES and LMS_CYCLES come from the testbench's workload
run (``tb/README.rst``). The core size at RTL freeze, the chain lengths, the bus plan's slack and
transition, and the IR drop come from the routed runs in ``runs/``. The SRAM figures come from the
kit's slow-corner Liberty and LEF.
