Design review
=============

The plan was reviewed against the requirements before the RTL was written,
by working concrete cases through it.  A second review of the plan added
the cases R2-1 to R2-4, and the implementation added the cases marked I.
Each row gives the failing case, its severity, the change made (or the
reason for none) and the test or run that covers it.  Bench runs are named
by their plusargs (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - 75% mask rows at ``ptr[i] = 56i`` whose first line returns last.
       Expanding rows in row order leaves twelve line-buffer reads and four
       rows after the last beat, 29 to 33 cycles against 28.
     - high
     - Rows are expanded in the order their bytes become complete, and the
       expanded-row buffer is addressed by row.
     - ``test=latency`` (``FIGURE latency_cycles``, goal at most 28)
   * - DR2
     - A 1-row command gives partitions 1 to 3 no descriptor and the merge
       waits forever.  A 5-row command lets a partition take the next
       command's rows as its own.
     - high
     - Every partition gets exactly four descriptors per tile, zero rows
       beyond the count.  Row counts of 0 or above 16 give a zero tile with
       the error bit.
     - ``test=formats`` (0, 1, 2, 3, 5, 16 and 17 rows back to back)
   * - DR3
     - Line 0 goes only to partitions 0 and 1, but the walker waits for all
       four to release slot 0, so every stream stops after 64 lines.
     - high
     - A slot gets pending bits only for its destination partitions, and
       only they release it.
     - ``test=workload``, the message-level protocol model
   * - DR4
     - Sparse rows put up to nine rows on one line.  A line requested before
       its last user is decoded has an incomplete destination mask.  Tiles
       stored back to back can share a line across commands.
     - medium
     - A line is requested only after every row of the command that can use
       it is decoded.  Lines are never shared between commands.
     - ``test=formats`` (8 to 16-byte rows, tiles back to back), both
       protocol models
   * - DR5
     - 64 slots at 15 lines per 16 cycles hold a slot about 68 cycles, which
       leaves about 48 for the slice round trip.
     - medium
     - Full rate is specified for round trips up to 40 cycles.  Longer ones
       lower the rate in proportion.
     - ``test=workload`` at round trips up to 40 cycles, ``test=stalls``
       with late slices
   * - DR6
     - At power-up the partition's root clock gate is closed or unknown, so
       the flop that registers ``rst_n`` never clocks.
     - high
     - The reset is registered on an ungated branch and forces every clock
       gate enable on.
     - four-state reset simulation, reset at the start of every bench run
   * - DR7
     - An idle partition's root gate cannot open in time for the first beat
       of a burst, and a gate driven from the pin skews the port registers.
     - high
     - Partition pin registers are on an ungated branch, and the root gate
       is enabled from their registered valids.
     - ``test=quarter_load`` and ``test=idle`` (bursts after long gaps),
       sign-off ``clocks``, idle power
   * - DR8
     - BIST started while a slot is outstanding writes the returning beat
       into a March pattern or drops it and hangs the port.
     - high
     - BIST starts only when the port is idle and is otherwise refused with
       ``pslverr``.  ``cmd_ready`` is low during BIST, and the end of BIST
       clears the fetch state.
     - ``test=bist`` (start refused in mid-traffic, clean pass, traffic
       after it, two faulty cells in one macro), ``test=bist_fault``
   * - DR9
     - A short core reset clears the ``clk`` half of an APB handshake
       between two ``pclk`` edges, and the write is done twice.
     - medium
     - The ``pclk`` half sees the core reset through its own synchronizer
       and ends the access with ``pslverr``.  The ``clk`` half acts only on
       a request seen low after reset.
     - ``test=core_reset`` (short and long resets during an access),
       ``test=apb_reset``
   * - DR10
     - The kit's scan flops have no reset pin, and in shift the reset
       synchronizer would clear flops from shift data.
     - medium
     - Synchronous resets everywhere except the reset synchronizers, which
       ``test_mode`` bypasses.  Port readies are gated by the synchronized
       resets.
     - scan shift simulation, sign-off ``structure`` and ``crossings``
   * - DR11
     - A core reset alone leaves responses held at the slices, and the
       restarted walker takes old data as new.
     - medium
     - A core reset is also a reset of the slices' response state for this
       port.  A response whose tag is not outstanding is dropped and flagged.
     - ``test=core_reset``, ``test=errors``
   * - DR12
     - Bumps on a 50 um checkerboard give each rail 70.7 um spacing and
       about 14 mA a bump, 3.2% to 6.7% of drop at the top against its
       share.
     - high
     - Drop shared as 0.4% in the partition and 2.0% at the top at full
       load.  M8 and M9 carry only wide grid straps, fed at each bump's pad
       footprint.
     - sign-off ``ir`` at both levels
   * - DR13
     - A multicast beat held in a one-entry slice register makes
       ``rsp_ready`` depend on four arbiters, about 450 to 690 ps against
       440 ps.
     - medium
     - Two-entry buffer per slice input with ``rsp_ready`` from its
       registered fill level.
     - placed timing of ``slc*_rsp_ready``, ``test=workload``
   * - R2-1
     - Mask rows of 10 bytes from byte 60: rows 0 and 4 of partition 0 both
       use line 1, and row 4 is the last user in row order.  Line 1 returns
       first, row 4 finishes and releases line 1 while row 0 still needs it.
     - high
     - The partition keeps a use count per slot, set from the descriptors,
       and releases a slot when the count returns to zero.  The walker sends
       every descriptor of a line before requesting it.
     - ``test=formats`` (shared lines, returned in reverse), both protocol
       models (old rule as a switch)
   * - R2-2
     - A tile's last row ends in beat 0 of slot S.  The slice pauses before
       beat 1, the partition releases S, and a new line reuses tag S while
       the old beat 1 is still to come.
     - high
     - A slot is reused only after the crossbar reports that the second
       beat of its last line has left its buffer.
     - ``test=stalls`` (pauses between beats), both protocol models
   * - R2-3
     - Sixteen 56-byte rows, line-aligned.  All four rows of partition 1
       complete within five cycles, and one read port needs three cycles a
       row, so the last row ends 30 cycles after the last beat.
     - high
     - Row assembly registers take each row's bytes as beats arrive, so
       only the expander's two cycles a row remain.
     - ``test=latency`` (this return order is one of its tiles)
   * - R2-4
     - A table with offsets 0, 200, 100, 156.  Taken as unsigned, row 1
       fetches lines that row 2 needs in another partition, so the line is
       never sent there and the tile never completes.
     - high
     - A row whose end is below its start, or whose start is below an
       earlier row's start, fetches nothing and reads as zero with the
       row-length error.
     - ``test=errors``, message-level protocol model
   * - I1
     - A command with a bad row count raised the row-length error as well
       as the row-count error, because its rows went out as malformed rows.
     - low
     - Such a command sends zero rows, and only the merge raises its error.
     - ``test=formats``, ``test=errors``
