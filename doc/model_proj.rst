Projection pipeline model
=========================

The projection read-modify-write pipeline of one direction is modelled in
Murphi (``model/proj_rmw.m``), cycle by cycle, before its RTL. Each cycle the
model takes a vector beat or none and a ready from the readout sink, and moves
every stage exactly as the RTL does:

- a candidate queue in front of the address stage, with ingest stopped by its
  occupancy;
- address stage A, bank read B, read register C with compare and select, and
  write-back M, with M2 holding the previous write-back;
- per-bank clear buffers of two entries;
- a readout that reads one column at a time into a prefetch buffer and queues
  the clear of each word it reads.

The RTL forms the address stage's matches against B and C and its bank
conflict with the write-back one cycle early, from the stages that will hold
each candidate, and registers them. The issue decision in every cycle is the
one the model makes from the stage contents.

The checks are:

- data: every word the readout reads equals a reference field that applies
  the accepted beats one at a time in beat order, with the lower cost winning
  and the stored entry winning a tie;
- ownership: no clear is pending for a word that a candidate in B or C owns,
  a write-back never meets a pending clear of its word, the readout never
  reads a word that has a pending clear or a candidate in flight, and the
  readout and the address stage never read one bank in the same cycle;
- order: the readout never passes the write-back, which never passes ingest;
- deadlock: from every state the readout sink can receive another word.

``make -f model/model.mk model-proj`` runs the model twice. The data run has
three candidate values and takes about 3.7 minutes on three threads (4.6
million states). The liveness run keeps one value, because data never steers
the pipeline, and takes a few seconds (0.1 million states). Both report no
error.

Size
----

The model is the smallest field in which requests collide: four column slots of
one word, two banks of two words, with the diagonal bank map of the RTL. A
strip is two columns wide and two rows tall, the projection limit is one
column, and a source column waits for the clears of the column three back,
which is the scaled form of the 64-slot window with its limit of 24. Two rows
per column put two candidates into one word on consecutive beats.

Decisions
---------

The plan leaves these points open. The model checks them as stated, and the
RTL follows them.

- Candidates stay in beat order. One queue per direction feeds the address
  stage, and only the address stage can stall.
- A write-back goes to its bank in the cycle it leaves C, because it has the
  highest priority. The per-bank write buffers therefore hold clears only.
- A candidate whose word is in B or C skips its read and takes the word from M
  or M2 in stage C. A candidate whose word is being written back in the same
  cycle stalls for one cycle and then reads the bank, so no third copy is kept.
- When C holds the same word as M, the write-back of M is dropped and C writes
  the merged word one cycle later.
- The written-back column count advances when the last beat of a column leaves
  M, merged or not. The merged word is written in the next cycle with the
  highest priority, so a readout read of that bank cannot come first. The model
  also passes when the count advances one stage earlier, so this has one cycle
  of margin.
- A candidate that reads a word with a pending clear cancels the clear at the
  address stage and starts from an empty word. The clear cannot drain in that
  cycle, because clears keep off the address stage's bank.
- "Projection of column s waits for the clears of s-40" means that the readout
  of column s-40 has queued its clears, not that they are written. Pending
  clears are covered by the cancellation above.
- Readout reads keep off the banks of the write-back and of the address stage
  while it holds a candidate that reads its bank. A candidate that takes its
  word from B or C leaves its bank to the readout. The RTL registers this
  from the same early matches, so the readout grant stays off the issue
  logic. With the readout kept off that bank for such candidates as well, a
  last strip of 23 rows lost output cycles at the readout (Specification,
  section "Field window"). A copy of the
  model whose readout ignores the address stage fails the bank check above.
- A readout read waits while its bank's clear buffer is full. Clears drain in
  order, so the clear of the word that a slot held 64 columns earlier is always
  written before the slot is read again.

Left out
--------

- The second direction. The two are identical and meet only at the lockstep
  readout and the ingest stall, which the RTL testbench covers.
- The scale stages in front of the queue, which have a fixed latency. The model
  pushes accepted beats straight into a queue of one entry.
- The second cell of a word. A candidate that loses the compare rewrites its
  word unchanged, which exposes a stale base word just as a candidate for the
  other cell would.
- Short strips, frames, snapshots and the sequence bit, the initialization
  sweep (the model starts with an empty field) and the readout request queue.
- A prefetch buffer of two words instead of four, and candidate values beyond
  two costs and two vectors.
- A full clear buffer is not reached at this size, so the stall on it is
  unchecked by the model.

Counterexamples
---------------

Each row was found by breaking one rule of the model and is now a directed
test for the testbench, which compares every cell with the reference model as
usual. The cycle counts are those of the model's traces.

.. list-table::
   :header-rows: 1

   * - Change to the model
     - Failure
     - Directed test
   * - No forwarding from M2
     - A candidate two cycles behind another for the same word starts from a
       stale word (6 cycles)
     - Two beats of one column whose candidates hit the same word, with
       ``vec_valid`` low for 0, 1, 2 and 3 cycles between them, each with the
       second cost lower, higher and equal. The field must hold the sequential
       result.
   * - No stall on a write-back to the same bank
     - A candidate three behind another for the same word reads the bank in the
       cycle the older one writes it and loses its update (9 cycles)
     - Covered by the gaps of the test above.
   * - Window gate one column late
     - The readout reads a word while a candidate of the column that shares its
       slot is in flight (13 cycles)
     - PHASE 128, every forward and backward vector (+384, 0) so that
       candidates land 24 columns to the right, the pixel sink stalled until
       ``vec_ready`` stays low, then released.
   * - No cancel of a pending clear
     - A candidate reads a word whose clear is still pending and the clear
       later erases it, or its stale contents return (23 cycles)
     - PHASE 128, row 0 of each column with vector (+384, +480), which lands in
       word 15 of the slot just read out, and random vectors with costs from 0
       to 2 on the other rows to keep the banks busy. The pixel sink is stalled
       and released for one column of cells at a time.
