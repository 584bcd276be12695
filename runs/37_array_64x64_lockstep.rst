.. ============================================================================
.. 37_array_64x64_lockstep.rst : the derivative's array wrapper in lockstep
.. ============================================================================

==================================================
Run 37: the derivative's array wrapper in lockstep
==================================================

The derivative's ``svc_array`` holds twelve ``fakeregfile_64x64`` macros,
four deep by three wide. Row bits 7 and 6 select one of four quarters, and
each of the 24 macro clock pins has its own gate, enabled by its quarter's
read or write enable and by scan enable. The read data pass a two-stage depth
mux: the first stage, ``svc_pair_mux``, is one AND-OR cell a bit on the two
macros of a pair, and the second ORs the two pairs of a column with the
forwarded write data. The quarter select is registered one-hot with a read.

The locked lockstep bench could not test this wrapper. Its start-state fill
writes ``u_array.u_mem_h0_c0.mem`` to ``u_mem_h1_c2.mem`` for rows 0 to 127,
and its source list names the 3.1 wrapper. Compiled with the derivative's
wrapper and model in place of 3.1's, it stops at the first fill line::

    tb/array/svc_array_lockstep_tb.sv:106: error: u_mem_h0_c0 is not declared in the scope that the path reaches

The derivative's bench is a copy of the locked bench in which only the fill
changes. It keeps the 0 to 127 loop and its order of random calls, so one
seed gives the same start state and stimulus on both wrappers, and seed 1's
summary equals the locked bench's on the 3.1 wrapper line for line. The diff
against the locked bench follows::

    @@ -103,14 +103,26 @@
         for (int index = 0; index < 128; index++) begin
           row                                 = random_row();
           u_model.mem[index]                  = row;
    -      u_array.u_mem_h0_c0.mem[index]      = row[63:0];
    -      u_array.u_mem_h0_c1.mem[index]      = row[127:64];
    -      u_array.u_mem_h0_c2.mem[index]      = row[191:128];
    +      if (index < 64) begin
    +        u_array.u_mem_q0_c0.mem[index]      = row[63:0];
    +        u_array.u_mem_q0_c1.mem[index]      = row[127:64];
    +        u_array.u_mem_q0_c2.mem[index]      = row[191:128];
    +      end else begin
    +        u_array.u_mem_q1_c0.mem[index - 64] = row[63:0];
    +        u_array.u_mem_q1_c1.mem[index - 64] = row[127:64];
    +        u_array.u_mem_q1_c2.mem[index - 64] = row[191:128];
    +      end
           row                                 = random_row();
           u_model.mem[index + 128]            = row;
    -      u_array.u_mem_h1_c0.mem[index]      = row[63:0];
    -      u_array.u_mem_h1_c1.mem[index]      = row[127:64];
    -      u_array.u_mem_h1_c2.mem[index]      = row[191:128];
    +      if (index < 64) begin
    +        u_array.u_mem_q2_c0.mem[index]      = row[63:0];
    +        u_array.u_mem_q2_c1.mem[index]      = row[127:64];
    +        u_array.u_mem_q2_c2.mem[index]      = row[191:128];
    +      end else begin
    +        u_array.u_mem_q3_c0.mem[index - 64] = row[63:0];
    +        u_array.u_mem_q3_c1.mem[index - 64] = row[127:64];
    +        u_array.u_mem_q3_c2.mem[index - 64] = row[191:128];
    +      end
         end
       endtask
     

The derivative's source list holds its wrapper, the 64x64 model, the locked
array model and this bench; make appends the clock gate and its cell model as
for 3.1 (``make VARIANT=64x64 ci-array``).

Results
=======

Five seeds of 200,000 cycles each ran on the wrapper of commit 0fd802b, with
the first mux stage kept whole. The following table gives each run's
same-row cycles, compared reads and mismatches.

==== ========== ============== ==========
Seed Same-row   Reads compared Mismatches
==== ========== ============== ==========
1    31,737     157,628        0
2    31,751     157,265        0
3    31,594     157,461        0
4    32,053     157,745        0
5    31,758     157,743        0
==== ========== ============== ==========

Every run printed ``ARRAY LOCKSTEP PASS``. The same five seeds had passed on
the first form of the wrapper (commit 8baa4c8), whose mux was flattened by
synthesis.

The planted fault removes same-row forwarding from the wrapper
(``tests/faults/array_64x64_no_forward.patch``). With it the lockstep fails
with 31,737 mismatches at seed 1, exactly its same-row count, and
``make VARIANT=64x64 check-array-fault`` passes on that expected failure::

    PASS  check-array-fault  expected failure of ci-array, 31737 mismatches: ARRAY LOCKSTEP FAIL: read data differs from the model

A copy of the bench with quarters 1 and 3 filled the wrong way round failed
with 135 mismatches, and a copy of the wrapper with one read gate enabled by
another quarter failed with 37,703, so the bench sees both the fill and the
gate enables.

Not checked
===========

The bench compares the read data only in the cycle after a read, so a
wrapper that loads its selects in every cycle passes on both wrappers; this
is a weakness of the locked bench, which is not changed. Its summary counts
halves, not quarters. Quarter coverage was counted only in an instrumented
copy of the bench (31,000 to 47,000 reads and 6,000 to 10,000 same-row
cycles in every quarter), which is not kept. The reset sweep and scan
enable are not driven by this bench; the bank's and top's benches drive
them.
