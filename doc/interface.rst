Interface
=========

Cotabato-XE is seen from outside through its antenna bus, its visibility stream, an AHB-Lite slave and the scan ports. This page gives every port and register, and the outcome wherever two requests can meet on one address or resource. The behaviour behind them is defined in the specification (see *Cotabato-XE specification*).

Top-level ports
---------------

All compute ports are sampled or driven on the rising edge of ``clk``, the AHB-Lite ports on the rising edge of ``fclk``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - compute clock, 117.5 MHz (8.51 ns)
   * - ``rst_n``
     - in
     - async
     - compute reset, active low, asserted asynchronously, released through a two-flop synchronizer
   * - ``fclk``
     - in
     -
     - fabric clock, 75 MHz (13.333 ns), asynchronous to ``clk``
   * - ``frst_n``
     - in
     - ``fclk``
     - fabric reset (HRESETn), active low, asserted asynchronously, released synchronously to ``fclk`` by the fabric
   * - ``ant_data[63:0]``
     - in
     - ``clk``
     - eight 4-bit complex samples; station s in bits 8s+7 to 8s, real part in the upper nibble, both parts two's complement
   * - ``ant_valid``
     - in
     - ``clk``
     - the other ``ant_*`` inputs carry a sample; they are ignored while it is low
   * - ``ant_channel[5:0]``
     - in
     - ``clk``
     - channel of the sample
   * - ``ant_burst``
     - in
     - ``clk``
     - first sample of a burst
   * - ``ant_epoch``
     - in
     - ``clk``
     - start of a model interval; valid only on the first sample of a sweep
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hready``, ``hwdata[31:0]``
     - in
     - ``fclk``
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     - ``fclk``
     - AHB-Lite slave outputs
   * - ``vis_valid[2:0]``
     - out
     - ``clk``
     - slot k carries a value in this cycle
   * - ``vis_data[191:0]``
     - out
     - ``clk``
     - slot k in bits 64k+63 to 64k: real part in the upper 32 bits, imaginary in the lower, both two's complement
   * - ``vis_baseline[17:0]``
     - out
     - ``clk``
     - slot k in bits 6k+5 to 6k: baseline number (0 to 35)
   * - ``vis_channel[17:0]``
     - out
     - ``clk``
     - slot k in bits 6k+5 to 6k: channel (0 to 63)
   * - ``test_mode``
     - in
     - static
     - 1 in scan test: bypasses the ``rst_n`` synchronizer
   * - ``scan_en``
     - in
     - ``clk``, ``fclk``
     - shift enable of every chain, and test enable of every clock gate
   * - ``scan_in[5:0]``, ``scan_out[5:0]``
     - in, out
     - see below
     - scan chains

Chains 0 to 3 run through the six tiles in the direction of the data, chain 4 holds the top's ``clk`` flops and chain 5 its ``fclk`` flops. No chain mixes clocks. In scan shift both clocks run at 25 MHz, ``test_mode`` is 1 and ``scan_en`` is 1.

All outputs come from registers. ``hreadyout`` is 1 and ``hresp`` is 0 while ``frst_n`` is asserted.

Antenna bus
-----------

A burst is 16 valid samples of one channel, the first marked by ``ant_burst``. A sweep is the 64 bursts of channels 0 to 63 in order. Invalid cycles may appear anywhere, so a burst can span more than 16 cycles, and the input is accepted at one sample per cycle without limit. The input has no back-pressure. A stream that breaks these rules is handled as the specification describes under *Input stage* and never stalls the block.

Visibility stream
-----------------

At the first sweep of every integration each bank word is replaced, and if the integration it held was whole, its old value appears once on the stream with its baseline and channel. Slot k carries the values of tiles 2k and 2k+1 (baselines 12k to 12k+11). A slot carries at most one value per cycle, and the stream has no back-pressure, so the readout must accept every valid cycle. The order of values within a slot and between slots is free. An integration of N sweeps leaves 2,304 values (36 baselines by 64 channels), which the bursts of the next integration's first sweep replace. Each value leaves at most 31 ``clk`` cycles after the last sample of the burst that replaces it. Counted from the cycle in which that sample is on the antenna bus, the value of lane l of tile t (baseline 6t + l) is on the stream 20 + 2l cycles later for an even t and 21 + 2l cycles later for an odd t. A framing error in that first sweep stops the replacement at the broken burst, so the values of the channels from there upward are replaced, and leave, in the first sweep after the resynchronization instead, and in a later one if a framing error breaks that sweep too. The stream carries no sweep count. The host, which sets ``INT_SWEEPS`` and the epochs, tells the readout how many sweeps each integration holds, and ``INT_LAST`` gives the length of the integration that ended last, which after such an error is the broken one and not the integration whose values are still leaving. ``INPUT_ERROR`` tells the host that an error occurred.

AHB-Lite slave
--------------

The slave accepts 32-bit transfers (``hsize`` = 2) at word-aligned addresses. Every other size or alignment gets an ERROR response and changes nothing. IDLE and BUSY transfers get a zero-wait OKAY. Every register but ``ID`` lives in the compute domain, so a transfer to it waits (``hreadyout`` low) while the bridge carries it to ``clk`` and back. At the rated clocks a read or write of a compute register, a write to the model window and an ERROR from the compute side take 6 or 7 wait states, and a read of the model window takes 8. A transfer whose address phase falls in the cycle in which the previous transfer to the compute domain completes with OKAY takes one wait state more. ``ID`` answers with no wait state. An ERROR response takes two cycles as AHB-Lite defines. Unmapped addresses get ERROR.

.. list-table::
   :header-rows: 1
   :widths: 14 14 8 12 52

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - ``ID``
     - RO
     - 0x58450001
     - block identifier; bits 7:0 are the revision (0x01), which a metal-only fix bumps; writes get ERROR
   * - 0x004
     - ``CTRL``
     - WO
     - 0
     - bit 0 ``ARM``: writing 1 starts the model loader; writing 0 does nothing; reads return 0
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0
     - bit 0 ``LOADING`` (loader running), bit 1 ``ARMED`` (next model loaded, waiting for an epoch), bit 2 ``INPUT_ERROR`` (sticky, write 1 to clear); other bits read 0 and ignore writes
   * - 0x00C
     - ``INT_SWEEPS``
     - RW
     - 1
     - bits 17:0, sweeps per integration (1 to 262,143); a write whose bits 17:0 are 0 gets ERROR and changes nothing; bits 31:18 are ignored and read 0
   * - 0x010
     - ``INT_LAST``
     - RO
     - 0
     - bits 17:0, sweeps in the integration that ended last; writes get ERROR
   * - 0x800 + 16b + 4w
     - model window
     - RW
     - undefined
     - next model of baseline b (0 to 35): w = 0 phase P, 1 step S, 2 phase rate, 3 step rate, each 32-bit unsigned modulo 2^32

The model window holds 144 words. Addresses from 0xA40 to 0xFFC are unmapped.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Any access to the model window while ``LOADING`` is 1
     - ERROR, no change. The loader owns the model memory until it sets ``ARMED``.
   * - Write to the model window while ``ARMED`` is 1
     - OKAY. The lanes already hold the loaded model in their shadows, so the write prepares the following load and does not change the armed model.
   * - ``ARM`` while ``LOADING`` is 1
     - The load restarts from baseline 0.
   * - ``ARM`` while ``ARMED`` is 1
     - ``ARMED`` clears at once and the load restarts from baseline 0.
   * - ``ARM`` taking effect in the compute cycle in which the input stage takes an epoch sample
     - No commit. The sample starts an integration as any epoch does, and the load restarts.
   * - ``ARM`` within 16 cycles after a commit
     - The load starts, but the loader sends no beat in the 16 cycles that follow the commit on the chain bus, so its first beat is on the model bus no earlier than 17 cycles after the commit.
   * - Epoch sample while ``ARMED`` is 0
     - No commit. The sample starts a new integration.
   * - Write to ``INT_SWEEPS`` during an integration
     - The running integration keeps its length. The new value takes effect at the next integration start.
   * - Write of 0 to ``INT_SWEEPS``
     - ERROR, no change.
   * - Write of 1 to ``INPUT_ERROR`` in the cycle in which the input stage finds an error
     - The bit stays set. The new error wins.
   * - ``rst_n`` asserted with no transfer to the compute domain under way
     - Transfers to compute registers and the model window get ERROR until the fabric side has seen the compute domain leave reset and the bridge has shown its handshake idle, at most 2 T_c + 3 T_f after ``rst_n`` rises (57 ns at the rated clocks). ``ID`` still reads OKAY.
   * - ``rst_n`` asserted while a transfer waits
     - OKAY with the compute side's data if the fabric side's synchronizer captured the acknowledge before it saw the reset. Otherwise ERROR, and a write may or may not have taken effect.
   * - ``frst_n`` asserted while a transfer waits
     - The transfer is dropped. A write that the compute side had already taken completes there. The slave accepts the address phase in the first ``fclk`` cycle after ``frst_n`` rises, and holds a transfer to the compute domain (``hreadyout`` low) until the compute side has shown its handshake idle.
   * - ``frst_n`` and ``rst_n`` asserted together
     - Both sides restart idle. Until the fabric side has seen the compute domain leave reset, at most 2 T_c + 3 T_f after ``rst_n`` rises (57 ns at the rated clocks), a transfer to the compute domain gets ERROR, as after ``rst_n`` alone. ``ID`` answers at once.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Reset
     - Minimum low time
     - What it clears
   * - ``rst_n``
     - 4 T_f + T_c, 8 ``clk`` cycles at the rated clocks
     - every compute flop: registers, input stage, loader, lanes, bank stations and visibility chain. The model memory and the banks keep no defined contents.
   * - ``frst_n``
     - 6 T_c, 4 ``fclk`` cycles at the rated clocks
     - the AHB slave and the fabric half of the bridge
   * - both
     - each its own
     - both domains

T_c and T_f are the ``clk`` and ``fclk`` periods. The minimum of ``rst_n`` is rounded up to whole ``clk`` cycles, and that of ``frst_n`` to whole ``fclk`` cycles. The minimum lengths are derived in the specification under *Resets*. After ``rst_n`` the host must write all 36 baselines of the model window before it sets ``ARM``. After any compute reset the first integration is written with ``emit`` clear, so the stream stays silent until the second integration starts.
