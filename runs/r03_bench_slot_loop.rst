r03 Bench against the first RTL
===============================

The self-checking bench (eleven runs, written from the interface specification) was run on the first full RTL with `signoff run signoff/txs_top.toml --only design,bench`. Seven runs passed and four failed.

.. list-table::
   :header-rows: 1

   * - Run
     - Seen
     - Cause
     - Fix
   * - single_stream
     - 9.02 cycles per flit, two empty frame slots after every four frames
     - Slot credits came back after the read, so a slot took 36 cycles from service to its next capture, against 4 x 6 = 24
     - Slot credits return at the service (T+11); a refill beat for a slot still being read waits in the slice's write stage; the flit is counted when beat 3 enters the write stage
   * - one_slice
     - equal-priority streams served as 7, 22, 8, 23, ...
     - each pick's tree used the rotating pointer from before the previous pick's service
     - the first tree stage keeps a winner for each of the two possible pointers, and the second chooses once the grant is known
   * - paced_idle, disable_overfill
     - DISCARDS counted flits dropped by a disable
     - the interface specification did not say
     - flits held at a disable are dropped without an error or a count; the specification now says so

Loop after the fix, stream 70 alone (edges after the pick's T)::

   slot credit owed        T+11
   host_free_valid         T+14
   host beats taken        T+16 to T+19
   flit counted            T+24
   captured, 4 picks on    T+26   (2 cycles to spare)

After the fixes the workload, single_stream, slice_spread and one_slice runs all give 6.00 cycles per flit. disable_overfill still failed on a window the specification left open (a flit arriving while the EN write is in flight); the specification now makes either outcome legal.
