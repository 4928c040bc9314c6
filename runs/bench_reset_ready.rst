..
   ============================================================================
   bench_reset_ready.rst
   Fragment port ready during a core reset
   ============================================================================

=============================================
Run Record: Fragment Port Ready During Reset
=============================================

1 Cause
=======

The first sign-off bench run of the whole design (``signoff run
signoff/oit_top.toml --only lock,design,bench``, RTL of commit 759bf0f)
failed two runs::

    fail run/test=bist_fault: BENCH FAIL frag_ready high while rst_core_n is low
        (low since 2651.960 ns) (at 2652.188 ns, clk_core cycle 2813)
    fail run/test=resets: BENCH FAIL beat accepted while rst_core_n is low
        (low since 157.721 ns) (at 157.953 ns, clk_core cycle 168)

``frag_ready`` came from flops with a synchronous reset, so it stayed high
until the first clock edge after ``rst_core_n`` fell. At that edge the bench
saw a beat accepted, while the port register was being reset and dropped it.
No port may accept a transfer while the logic behind it is in reset.

2 Fix
=====

``frag_ready`` is gated by the output of the core reset synchronizer, which
asserts asynchronously, so it falls as soon as the core reset starts
(commit d5f22c0). ``pix_valid`` and ``reg_ack`` are not affected, since the
specification allows them to fall within a few edges of their domain.

3 Results
=========

The table below gives the bench before and after the change.

+---------------------+-------------------+------------------+
| Item                | Before (759bf0f)  | After (d5f22c0)  |
+=====================+===================+==================+
| Runs passed         | 6 of 8            | 8 of 8           |
+---------------------+-------------------+------------------+
| Resolve cycles      | 285               | 285              |
+---------------------+-------------------+------------------+
| Append stall cycles | 0                 | 0                |
+---------------------+-------------------+------------------+
