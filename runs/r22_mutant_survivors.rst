r22: the four surviving mutants of r10 and r11
==============================================

The sign-off runs of r10 and r11 left two mutants alive at each level. We sharpened the bench
for the one that a port sequence can show, and proved the other three unobservable. The bench and
the mutants check were then run on both levels (``signoff run signoff/degu_chn.toml --only bench
-j 3``, then ``--only mutants -j 3`` for ``degu_chn`` and ``chn_part``). These are partial runs
and sign off nothing. The RTL is unchanged.

Cause and fix
-------------

Top mutant 101 holds ``core_regs.idle_seen`` at 1, so the core would execute a request that has
been high since before its reset. In zero-delay simulation at 500 MHz the abort from the hclk side
lowers the request at least 0.2 ns before the core leaves reset, so no run could see it. In
silicon the 800 ps crossing budget and a late synchronizer can delay the abort past that point.
The ahb run now lowers hclk to 250 MHz around a 0.3 ns core reset that meets a raised
``ALIGN_RELEASE`` write (task ``reset_core_pending``). The write must end in ERROR and
``ALIGN_RELEASE`` must read 64 afterwards. On a copy of the RTL with the mutant, the run fails with
``ALIGN_RELEASE ... reads 0x0000012c, expected 0x00000040``. Pulses from 0.05 to 2.0 ns after the
request rises all catch it, and from 2.5 ns on the write is acknowledged before the reset.

The other three change nothing that leaves their partition. ``make proofs`` runs one sby
property check (abc pdr) for each, against a mutant copy that ``tests/formal/mutants.py`` writes
into ``build/formal``. Both copies start from zeros, as in the sign-off's own proofs.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - mutant
     - what the proof shows
     - harness
   * - partition 11, keep bit of the second twiddle's frame tracker inverted after its mux
     - The tracker's keep toggles on every edge, but it is equal to the original whenever
       ``frame_out_next`` is 1, and the stage 5 tracker behind it passes on the same values in
       every cycle. Nothing else in fft64 reads the twiddle's keep.
     - ``frame_keep_equiv``
   * - top 19, FFT output gate enable ``load | rst_n``
     - The output registers load in both cycles of a slot, so ``out_i``, ``out_q``, ``out_first``
       and ``out_keep`` differ only while ``out_valid`` is 0. The frame reorder gives the same words
       and the same register file pins whenever a port is enabled, for any two input streams that
       agree while ``in_valid`` is 1.
     - ``fft_out_equiv`` and ``reorder_valid_equiv``
   * - partition 26, branch counter reset to 55 instead of 63
     - The filter's outputs and both delay lines' pins agree in every cycle, provided the first
       sample after reset carries ``in_first``. The top's broadcast always starts at branch 0
       with that flag. Without this assumption the proof fails within three steps.
     - ``fir_branch_equiv``

``make proofs-bad`` runs each harness on a mutant that the outputs do show and needs each to fail:
keep inverted where it is taken, the output registers loaded in the other cycle of the slot, a
reorder that writes in every cycle and a branch counter that restarts at 1.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r10 and r11
     - r17
   * - top mutants caught, all modules
     - 29 of 30 (19 survives)
     - 29 of 30 (19 survives, proved unobservable)
   * - top mutants caught, control
     - 19 of 20 (101 survives)
     - 20 of 20
   * - partition mutants caught, all modules
     - 28 of 30 (11 and 26 survive)
     - 28 of 30 (both proved unobservable)
   * - partition mutants caught, control
     - 20 of 20
     - 20 of 20
   * - bench runs
     - 12 pass
     - 12 pass
   * - simulated time of the ahb run
     - 2434.5 ns
     - 2586.5 ns
   * - all 12 runs one after another, wall time
     - 9.8 s
     - 9.5 s
   * - ``make proofs``, ``make proofs-bad``
     - none
     - 4 PASS in 12 s, 4 FAIL in 12 s

The draws were the same as in r10 and r11, and no new survivor appeared. The sign-off's mutants
check still lists 11, 19 and 26 as survivors, because its own proof does not decide them within
its time. The wall times were taken on a loaded machine, so the 0.3 s difference is noise.

What was not checked
--------------------

- The broadcast rule that the FIR proof assumes is not proved at the top. It rests on the
  coefficient store, which starts every broadcast at branch 0, and on the fixed timing that puts
  the first popped sample in the slot of that word.
- The proofs for 11 and 19 cover the trackers, the output registers and the reorder. That fft64
  and chn_part connect these blocks to nothing else is read from the RTL, not proved.
- The test for 101 runs hclk below 500 MHz to stand in for the crossing delays. No run shows the
  same order at 500 MHz.
- A related gap turned up while the test was written. When a short core reset starts between a
  core-side write's address phase and its request (hclk at 312.5 or 250 MHz), the request reaches
  the core after its reset, the write ends in ERROR and still takes effect. The interface allows
  this, because only a request that was high when the reset asserted is never executed, but
  software cannot tell from the ERROR that the write was dropped.
