colonia-qrd interface
=====================

`colonia_qrd` takes a stream of N-band pixels on an AXI4-Stream slave port, keeps a QR factor of the background
covariance of the last 256 pixels, and returns the ACE terms and the target decision of every pixel on an
AXI4-Stream master port. Software sets the threshold, the initial diagonal and the target signature through APB3
registers on a clock of their own. Eight hardened tiles (`qrd_tile`) hold the columns of the factor.

Numbers are decimal unless written with a 0x prefix. `N` is the band count (parameter `BANDS`, 48 as built, 40 to 52
supported). The arithmetic behind the results is in the colonia-qrd specification, section Arithmetic.

Block ports
-----------

=========================== ===== ===== ========= =============================================================
port                        dir   width clock     function
=========================== ===== ===== ========= =============================================================
`clk`                       in    1               core clock, 976 ps
`rst_n`                     in    1     async     core reset, active low
`s_axis_pix_tdata`          in    32    `clk`     two bands a beat: band 2i in [15:0], band 2i+1 in [31:16]
`s_axis_pix_tvalid`         in    1     `clk`     beat valid
`s_axis_pix_tready`         out   1     `clk`     beat accepted when valid and ready are both high
`s_axis_pix_tlast`          in    1     `clk`     last beat of a pixel
`m_axis_res_tdata`          out   64    `clk`     result beat, see Result beat
`m_axis_res_tvalid`         out   1     `clk`     result valid
`m_axis_res_tready`         in    1     `clk`     result taken when valid and ready are both high
`apb_clk`                   in    1               register clock, 10 ns, asynchronous to `clk`
`apb_rst_n`                 in    1     async     register reset, active low
`apb_psel`                  in    1     `apb_clk` APB3 select
`apb_penable`               in    1     `apb_clk` APB3 enable
`apb_pwrite`                in    1     `apb_clk` APB3 write
`apb_paddr`                 in    12    `apb_clk` byte address, bits [1:0] ignored
`apb_pwdata`                in    32    `apb_clk` write data
`apb_prdata`                out   32    `apb_clk` read data, 0 after a write or an error
`apb_pready`                out   1     `apb_clk` transfer ends in the access phase where it is high
`apb_pslverr`               out   1     `apb_clk` error response, valid with `apb_pready`
`scan_en`                   in    1     static    scan shift enable, also opens every clock gate
`test_mode`                 in    1     static    test mode, takes each reset from its pin past its synchronizer
`scan_in`                   in    19    per chain scan chain inputs
`scan_out`                  out   19    per chain scan chain outputs
=========================== ===== ===== ========= =============================================================

Every output is driven from a flip-flop, and no path runs from an input to an output within a cycle.
`s_axis_pix_tdata` is captured directly in a flip-flop. The handshake inputs (`s_axis_pix_tvalid`,
`s_axis_pix_tlast`, `m_axis_res_tready`) and the APB inputs pass through the feeder, queue and register decode
logic before their flip-flops. The resets enter a two-stage synchronizer, and `scan_en` and `test_mode` are static
in each mode.

The scan chains are stitched by the flow. Chains 0 to 15 run through the tiles (tile t holds 2t and 2t+1), 16 and 17
through the top's core registers on `clk`, and 18 through the APB registers on `apb_clk`. The chain lengths are in
the colonia-qrd integration notes, section Scan and test mode. In the RTL the chains do not exist, so `scan_in` has
no load and `scan_out` is 0.

Pixel stream
------------

A pixel is `ceil(N/2)` beats (24 at N = 48). Beat i carries band 2i in bits [15:0] and band 2i+1 in bits [31:16],
each an unsigned 16-bit count. For odd N the unused upper half of the last beat is ignored. `tlast` must be high
on the last beat of every pixel and low on every other beat.

The core works in slots of 960 cycles of `clk`, counted from the end of the core reset, and starts at most one pixel
at each slot boundary. The block therefore takes at most one pixel every 960 cycles (1.067 Mpixel/s at 976 ps). A
pixel starts at a boundary if it is complete in the staging register, the factor is initialized, no start is
pending, and the result queue has room for it (see Result beat). A pixel counts as complete from the second cycle
after its last beat, so a pixel whose last beat is taken in the last cycle before a boundary waits for the next one.

The feeder collects a pixel in the staging register and accepts it only once its last beat has arrived with `tlast`
in the right place. A beat with `tlast` high before the last beat ends that pixel, which is dropped, and sets
STATUS.framing. A last beat without `tlast` also drops the pixel and sets STATUS.framing, and every further beat is
dropped up to and including the next beat with `tlast`, without a further drop report. A dropped pixel never reaches
the window store and takes no pixel index.

After every core reset the feeder drops the beats up to and including the first beat with `tlast`, so that a pixel
cut by the reset never joins the next one. Note that this also drops the first whole pixel sent after the reset,
and that the drop is not reported in STATUS.framing. A source that starts at a pixel boundary after a core reset
must therefore send a lead-in (a single beat with `tlast` high is enough) or expect no result for its first pixel.

`s_axis_pix_tready` is driven from a register and never depends on `s_axis_pix_tvalid` in the same cycle. It is low
while the core is in reset, until the first committed set after a core reset has reached the core and the factor
has been initialized, during every later initialization, and from the cycle after the last beat of a pixel until
that pixel starts. It rises in the cycle after the start. The source can therefore run at most one pixel ahead of
the core. A complete pixel waits in the staging register for up to one slot while the stream runs at full rate,
and longer while a start, an initialization or a full result queue holds it back. A beat offered while
`s_axis_pix_tready` is low is not taken and has no effect.

Result beat
-----------

One beat leaves for every pixel that starts, in the order the pixels arrived. With the queue empty,
`m_axis_res_tvalid` rises 2,458 cycles after the slot boundary at which the pixel starts (N = 48), and 45 cycles
later for each further band or earlier for each band fewer. A beat offered with `m_axis_res_tvalid` high stays
unchanged until it is taken, unless a core reset withdraws it. A queued beat is offered in the cycle after the beat
ahead of it is taken.

======= ============ ================================================================================
bits    field        meaning
======= ============ ================================================================================
63      `target`     1 when (w.z)^2 >= tau (w.w)(z.z)
62      `fault`      1 when a downdate of this pixel went non-positive (the row was left undowndated)
61      `degraded`   1 when any pixel since the last start, this one included, had a fault (for a pixel in
                     flight when a start is taken, since the start before it started)
60      `warm`       1 when the window was not yet full, so this pixel was not downdated
59:48   `index`      pixel index since the last start, modulo 4096 (the first pixel is 0)
47:32   `wz`         w.z, signed, 12 fraction bits, saturated
31:16   `zz`         z.z, signed, 12 fraction bits, saturated
15:0    `ww`         w.w, signed, 12 fraction bits, saturated
======= ============ ================================================================================

Each 16-bit field is the block's full-precision sum shifted right by 8 (arithmetic) and saturated to the signed
16-bit range. The decision in bit 63 is taken on the full-precision sums. The first 256 pixels after a start carry
`warm` = 1.

Results wait in a four-entry queue, the output register and three entries behind it. A pixel starts only while the
queue has room for it and for every pixel already in flight, so back-pressure on `m_axis_res_tready` stalls the
pixel stream and never loses a result. With the result port stalled, the block holds at most five pixels whose
results have not been taken, four started and one in the staging register. The queue counts the entry of a taken
beat as free only from the second cycle after the transfer, one cycle late. A beat taken in the last cycle before a
slot boundary therefore does not make room at that boundary, and a beat taken two cycles before it does.

Registers
---------

The registers sit on `apb_clk`. A transfer is answered in its setup phase, so reads and writes take no wait state.
There are two exceptions. A write to COMMIT while STATUS.busy is high waits (`apb_pready` low) until the transfer
in progress has ended. An access during an APB reset waits until the synchronized reset has risen, at the second
rising edge of `apb_clk` after `apb_rst_n` rises (see Resets), so an access that begins just after the pin rises
takes one or two wait states. An access to an address that is not listed ends with `apb_pslverr` high, reads 0 and
changes nothing.

========= ======== ===== ============ ====== ======== =========================================================
offset    register bits  field        access reset    meaning
========= ======== ===== ============ ====== ======== =========================================================
0x000     ID       31:8  `id`         RO     0x51D000 block identifier
0x000     ID       7:0   `bands`      RO     N        band count N (0x30 at N = 48, so ID reads 0x51D0_0030)
0x004     TAU      15:0  `tau`        RW     0        ACE threshold tau, unsigned, 16 fraction bits
0x008     D0       31:0  `d0`         RW     0        initial diagonal d0, signed, 16 fraction bits, in scaled
                                                      units
0x00C     COMMIT   0     `commit`     WO     \-       1 copies the working set into the committed set and
                                                      transfers it to the core
0x00C     COMMIT   1     `start`      WO     \-       1 also requests a start, when `commit` is 1
0x010     STATUS   0     `busy`       RO     0        a set is being transferred to the core, after a commit or a
                                                      core reset
0x010     STATUS   1     `committed`  RO     0        a set has been committed since the APB reset
0x010     STATUS   2     `core_ready` RO     0        the core holds a set and its factor is initialized (low
                                                      during initialization)
0x010     STATUS   3     `degraded`   RO     0        a downdate has faulted since the last start
0x010     STATUS   4     `framing`    W1C    0        a pixel was dropped for a misplaced or missing `tlast`
0x100+4i  SIG[i]   15:0  `signature`  RW     0        target signature of band i, unsigned, i = 0 to N-1
========= ======== ===== ============ ====== ======== =========================================================

Unused bits read 0 and ignore writes. A write to ID or to a read-only bit of STATUS is ignored and ends without an
error, and a read of COMMIT returns 0. A write to COMMIT with bit 0 clear commits nothing, even with bit 1 set. Every
write to COMMIT waits while STATUS.busy is high, whatever its data. The signature registers end at 0x100 + 4(N-1),
and an access above them, up to 0x1FC, ends with `apb_pslverr` high, as does every access from 0x014 to 0x0FC and
from 0x200 up.

STATUS.core_ready and STATUS.degraded are the core's own flags behind a two-flip-flop synchronizer. They lag the
core by up to three cycles of `apb_clk`, and after an APB reset they show the core's state again within three
cycles. STATUS.framing is set within 66 cycles of `clk` plus 4 cycles of `apb_clk` after the beat that caused the
drop, and a write of 1 to bit 4 clears it. The core reports drops as pulses of 32 cycles of `clk`, low for at least
33 cycles between them, and the drops that occur during one pulse and the 33 cycles after it make one further pulse.
Software that clears STATUS.framing can therefore see it set again by a drop that occurred before the clear.

Register set and commit
~~~~~~~~~~~~~~~~~~~~~~~

TAU, D0 and SIG are working registers. A write of COMMIT[0] = 1 copies the whole working set into the committed set
in the APB domain and transfers the committed set to the core. The set reaches the core 2 or 3 cycles of `clk` after
the rising edge of `apb_clk` at which `apb_pready` rises for COMMIT, and the core takes it at the first slot
boundary from then. The pixel that starts at that boundary and every later pixel use all of it, and every earlier
pixel uses all of the previous set. A pixel never sees part of a set. tau and the signature act per pixel and are
taken when the pixel starts. d0 acts only when an initialization begins.

STATUS.busy stays high until the core has taken the set and the handshake has returned. The core reaches a slot
boundary within 960 cycles of `clk`, and each of the four crossings takes up to three cycles of the receiving clock,
so a transfer ends within about 1 us (100 cycles of `apb_clk`). A COMMIT written while STATUS.busy is high holds the
APB bus for up to that long. The bound holds only while `clk` runs, because the core takes a set only at a slot
boundary. Software that must not stall the bus polls STATUS.busy before it writes COMMIT.

The APB side sees the core in reset from 2 or 3 rising edges of `apb_clk` after the synchronized core reset falls to
2 or 3 after it rises. While it does, it abandons the transfer in progress and holds STATUS.busy low, and it sends
the committed set again once the core has left reset. A COMMIT written then ends at once, and STATUS.busy stays low
until the core leaves reset and the transfer begins. A core reset shorter than one period of `apb_clk` can pass
unseen, and the core still receives the committed set again, with a start. After a core reset the set has reached
the core once STATUS.core_ready is high.

Starts
~~~~~~

A start re-initializes the factor to d0 I, empties the window, clears the degraded state and restarts the pixel index
at 0. It is requested by COMMIT = 0x3, and it happens by itself when the first set reaches the core after a core
reset. The request takes effect at the slot boundary at which the core takes the set. Pixels can still start
between the write of COMMIT and that boundary, and from that boundary no pixel starts until the initialization has
finished. The core finishes the pixels in flight and then initializes the factor banks, which takes 256 writes a
bank. The initialization begins in the cycle after the slot boundary that takes the start or, with pixels in flight,
when the result of the last of them has reached the queue, 2,458 cycles after that pixel started (N = 48, 45 cycles
more for each further band). STATUS.core_ready falls as the initialization begins, and the factor is ready 273
cycles after it begins. `s_axis_pix_tready` falls 2 cycles after the initialization begins and rises 274 cycles
after it begins (3 and 275 cycles after the slot boundary with no pixel in flight), unless a complete pixel waits in
the staging register. The next pixel starts at the following slot boundary as pixel 0. At N = 48 a start taken
while the stream runs at full rate leaves two slots without a pixel start. Pixels arriving meanwhile wait in the
stream.

Software keeps d0 positive and at most 28,000 (0x6D60_0000), and restarts at least once every 4,096 pixels. The
truncating arithmetic lets the factor drift from the window covariance about linearly with the pixel count, and the
drift measured after 4,096 pixels is 1.5% in the whitened metric (the colonia-qrd specification, section Drift
bound).

Resets
------

Each domain has its own active-low reset. Its pin enters a two-flip-flop synchronizer on the domain's clock, and the
synchronized reset is applied synchronously, so a reset acts only while its clock runs. Either clock may stop
between two of its edges and restart, and the block goes on where it stopped, except that a drop report made while
`apb_clk` is stopped can be lost. The synchronized reset falls at the second rising edge after the pin falls and
rises at the second after the pin rises, and the registers take their reset values at the third edge. The outputs
that a reset holds low (`s_axis_pix_tready`, `m_axis_res_tvalid`, `apb_pready`) are registered, so they are low from
the third rising edge after the pin falls to at least the third after it rises. An access whose access phase ends at
or before that third edge after the pin falls ends normally, and a write that it made to a working register is then
undone by the reset. In test mode (`test_mode` high) each reset follows its pin without the synchronizer.

One cycle of the synchronized reset clears a domain, because every control flip-flop has a synchronous reset and
every clock gate in front of a flip-flop with a reset is held open while its domain's reset is asserted. The tiles
take the core reset through a register of their own, one cycle behind the top, so the synchronized core reset must
last two cycles for the top and the tiles to be in reset together. Otherwise the top would take what the tiles send
in the cycle before their own reset. The pins are asynchronous, and a pulse of n cycles at a pin can reach the logic
as n - 1 cycles. The block thus needs 3 cycles of `clk` at `rst_n` and 2 cycles of `apb_clk` at `apb_rst_n`. The
minimum lengths leave margin over these, and they are the lengths at which the testbench checks the resets:

=============== ================== ================================================ ==============================
reset           minimum length     clears                                           keeps
=============== ================== ================================================ ==============================
`rst_n`         8 cycles of `clk`  scheduler, pixels in flight, staging register,   window store, factor banks,
                                   result queue, degraded state, pixel index, the   APB registers
                                   set in the core (sent again, see below)
`apb_rst_n`     4 cycles of        working set, STATUS.busy, STATUS.committed,      committed copy of the set,
                `apb_clk`          STATUS.framing, a transfer in progress           the core and the set it holds
=============== ================== ================================================ ==============================

A core reset (`rst_n` low) leaves the window store and the factor banks as they are, because the start that follows
every core reset re-initializes them. A result beat that was waiting is withdrawn without being taken. When the
core leaves reset, the APB side sends its committed set again (if STATUS.committed is high) and the core starts with
it. Until then the core accepts no pixel, and the first pixel after the reset is dropped (see Pixel stream). The
first slot boundary falls in the first cycle out of reset, before the set can arrive, so the core takes the set at
the second boundary, 960 cycles after the synchronized reset rises, and `s_axis_pix_tready` rises 1,235 cycles
after it.

An APB reset (`apb_rst_n` low) returns the APB registers to their reset values and abandons a transfer in progress.
It starts no transfer, so the core keeps working with its last set until software commits again. The committed copy
of the set is not cleared, because the core may be taking it. An access that is still in its access phase when the
synchronized reset rises is answered then (`apb_pready` high, `apb_pslverr` low for a listed address), and a write
of a working register takes effect. A write of COMMIT that was on the bus while the reset was asserted commits
nothing. The working registers keep their reset values and are not copied into the committed set, STATUS.committed
and STATUS.busy stay 0, and no transfer starts. A COMMIT written after the synchronized reset has risen commits the
working set as usual, even if it holds the reset values. After both resets the core waits for a first commit.

Note that an APB reset clears STATUS.committed although the core keeps its set. A core reset that follows an APB
reset before the next commit therefore leaves the core waiting for a commit, with `s_axis_pix_tready` low.

Ordering where requests meet
----------------------------

================================================ ==============================================================
requests                                         outcome
================================================ ==============================================================
APB write of a working register and COMMIT       APB serializes them, and COMMIT copies what was written
                                                 before it
working register write during a transfer         the write ends at once and changes the working set only, and
                                                 the set in transfer is held until the core has taken it
COMMIT while a transfer is in progress           COMMIT waits in its access phase until the transfer has ended,
                                                 also when the transfer is the one sent after a core reset
set arrival and a slot boundary in one cycle     the set applies from the pixel that starts at that boundary
start request and pixels in flight               no pixel starts from the slot boundary that takes the set, and
                                                 the pixels in flight finish under the old factor and the set
                                                 they started with
start request and a staged or partial pixel      beats are accepted until the staging register holds a
                                                 complete pixel or the initialization begins, a partial pixel
                                                 is completed after the initialization, and the pixel becomes
                                                 pixel 0 of the new start, with `warm` set
set arrival while a start is pending             one initialization serves both, with the d0 that the core
                                                 holds when it begins
start request during an initialization           a second initialization follows the first, and no pixel
                                                 starts between them, although `s_axis_pix_tready` can be
                                                 high for one or two cycles and STATUS.core_ready can read 1
                                                 for one cycle of `apb_clk`
start request and results in the queue           the initialization waits for the pixels in flight only, and the
                                                 queued results leave in order
pixel beat while `s_axis_pix_tready` is low      the beat is not taken and changes nothing, and it transfers
                                                 in the first cycle with `s_axis_pix_tready` high
result back-pressure and a full queue            no pixel starts while the pixels in flight and the results
                                                 queued fill the four entries, the staged pixel waits,
                                                 `s_axis_pix_tready` stays low, and no result is lost or
                                                 reordered
result taken in the cycle before a boundary      its entry counts as free one cycle late, so a pixel that
                                                 waits for room starts one slot later
clear of STATUS.framing and a new drop report    the report wins and STATUS.framing stays set
drop report and the end of an APB reset          a report whose pulse is in progress when the reset ends is
                                                 lost
window read and write of one address             the leaving pixel is read first, then the new pixel is written
factor bank accesses of one word                 each pixel reads a factor word before it writes it back, and
                                                 the next pixel reads it 810 cycles or more after that write
                                                 (the colonia-qrd specification, section Recurrences and
                                                 budgets)
APB access during an APB reset                   no transfer ends (`apb_pready` low), and an access still in its
                                                 access phase when the synchronized reset rises is answered
                                                 then, which takes effect for a write of a working register but
                                                 commits nothing for a COMMIT
APB access during a core reset                   registers work normally
COMMIT during a core reset                       COMMIT ends at once and copies the working set into the
                                                 committed set, STATUS.busy reads 0 until the core leaves reset,
                                                 and the transfer then starts, with a start
core reset during a transfer                     the core receives the committed set again after it leaves
                                                 reset, with a start
APB reset during a transfer                      the transfer is dropped, and the core keeps the set it holds,
                                                 which is the new set if a slot boundary took it by the third
                                                 rising edge of `apb_clk` after the pin fell (or up to three
                                                 cycles of `clk` later), as one can for a COMMIT that ended at
                                                 that edge, and a COMMIT waiting for the transfer is answered
                                                 when the synchronized reset rises and commits nothing
core reset and a waiting result beat             the beat is withdrawn, `m_axis_res_tvalid` falling without a
                                                 transfer
core reset and a pixel in the stream             the rest of the cut pixel is dropped, or the whole next pixel
                                                 if the reset fell between pixels
================================================ ==============================================================

Tile ports
----------

`qrd_tile` has all its pins on its spine edge. Every input is captured in a flip-flop and every output is driven
from a flip-flop, except `clk`, `scan_en` and `test_mode`. `rst_n` is the top's synchronized core reset. The tile
registers it once more and applies it synchronously, so the tile's reset follows the top's by one cycle. `tile_id`
is tied to the tile's index in the top. In the RTL `scan_out` is 0 and `scan_in` has no load, because the chains are
stitched after synthesis.

=================== ===== ===== ======= ==========================================================================
port                dir   width clock   function
=================== ===== ===== ======= ==========================================================================
`clk`               in    1             core clock
`rst_n`             in    1     `clk`   synchronous reset, active low
`tile_id`           in    3     static  tile index t, the tile holds columns j = t + 8i, i = 0 to ceil(N/8) - 1
`cmd_valid`         in    1     `clk`   scheduler command valid
`cmd_kind`          in    2     `clk`   0 INIT, 1 LOAD, 2 STEP, 3 REDUCE
`cmd_ctx`           in    2     `clk`   pixel context 0 to 2
`cmd_step`          in    6     `clk`   step number s of a STEP command
`cmd_warm`          in    1     `clk`   with LOAD, this pixel is not downdated
`opi_valid`         in    1     `clk`   operand valid
`opi_ctx`           in    2     `clk`   context
`opi_sel`           in    2     `clk`   0 pixel x, 1 leaving pixel y, 2 signature s, 3 d0
`opi_slot`          in    3     `clk`   column slot i
`opi_data`          in    36    `clk`   operand in lane format, with INIT d0 in entry format sign-extended to 36 bits
`bci_valid`         in    1     `clk`   broadcast valid
`bci_kind`          in    2     `clk`   0 circular rotation, 1 hyperbolic rotation, 2 z and w
`bci_ctx`           in    2     `clk`   context
`bci_row`           in    6     `clk`   row k
`bci_data`          in    72    `clk`   broadcast payload
`bco_valid`         out   1     `clk`   broadcast from this tile
`bco_kind`          out   2     `clk`   as `bci_kind`
`bco_ctx`           out   2     `clk`   as `bci_ctx`
`bco_row`           out   6     `clk`   as `bci_row`
`bco_data`          out   72    `clk`   as `bci_data`
`bank_ce`           out   1     `clk`   factor bank enable
`bank_we`           out   1     `clk`   factor bank write
`bank_addr`         out   8     `clk`   factor bank address
`bank_wdata`        out   32    `clk`   factor bank write data
`bank_rdata`        in    32    `clk`   factor bank read data, from the top's read register
`red_valid`         out   1     `clk`   partial sums valid
`red_ctx`           out   2     `clk`   context
`red_sel`           out   2     `clk`   0 w.z, 1 z.z, 2 w.w
`red_data`          out   64    `clk`   partial sum
`fault`             out   1     `clk`   with `red_valid`, the context's fault bit
`scan_en`           in    1     static  scan shift enable, also opens the tile's clock gates
`test_mode`         in    1     static  no load, the tile takes its reset from `rst_n` in every mode
`scan_in`           in    2     `clk`   scan chain inputs
`scan_out`          out   2     `clk`   scan chain outputs
=================== ===== ===== ======= ==========================================================================

Broadcast payload:

=============== =========================================================================
kind            `bci_data` / `bco_data`
=============== =========================================================================
circular        [23:0] direction bits d0 to d23
hyperbolic      [23:0] direction bits, [28:24] pre-rotation shift m, [29] skip, [30] fault, [31] n
z and w         [35:0] z[k], [71:36] w[k]
=============== =========================================================================
