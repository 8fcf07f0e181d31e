Core reset during a store stall (run P2-C)
==========================================

Release 4.1 clocks the 128 slot valid bits of each operand buffer through
``u_slot_gate`` in ``mce_opbuf.sv``. Its enable is the OR of the flush, a
return, a read with free and the core reset. The bits change only on those
events, so a gate without the reset term still clears them whenever one of
the others is active in a reset cycle. Every core reset of the released
resets run falls while fetches or returns are in flight, so none of them can
tell the two enables apart.

The new case holds ``st_ready`` low for a whole MVCL of 8000 bytes
(``st_stall`` at 100) and resets the core for 8 cycles, 400 cycles in. By then
the MVCL has used its store credits and refilled every operand 2 slot, and
nothing is in flight. After the release the bench enables the engine and
sends an MVC of 256 bytes, whose lines go to slots 0 to 8 again. The case is
the last of the resets run and is written only with the generator's
``--store-stall-reset`` option, so the released vector files do not change.
``eco/lowpower/bench_vectors.patch`` holds the option, the 4.1 ``resets.hex``
(19 cases and 4,248 words, against 17 and 3,180) and the copy's ``CASES`` line.

Results
-------

All bench runs went through the sign-off command with ``--only design,bench``
(``lock`` too for the full runs) and the resets run alone where marked.
Before 4.1's RTL was in, we stood in for the gate on copies of the 4.0 RTL,
once with the reset of ``slot_valid`` removed and once with the bits loaded
only when ``flush || ret_valid || (access.valid && access.free)`` holds.

.. list-table::
   :header-rows: 1

   * - RTL
     - 4.0 vectors (12 runs)
     - 4.1 vectors
   * - 4.0
     - pass
     - pass, 12 runs
   * - 4.0, no ``slot_valid`` reset
     - pass
     - resets fails at case 18
   * - 4.0, enable without reset
     - pass
     - resets fails at case 18
   * - 4.0, enable with reset
     - not run
     - pass, 12 runs
   * - 4.1
     - not run
     - pass, 12 runs
   * - 4.1, ``slot_clock_enable`` without ``reset``
     - pass
     - resets fails at case 18

Every failure is the same first byte of the MVC:

::

   ERROR cycle 15432: case 18 : byte af0055707b557e6c is 83, expected 93, for op 1 addr1 af0055707b557e6c ...
   BENCH FAIL: 1 errors in run resets

The MVC's source starts at byte 2 of its first line, and 0x83 is byte 2 of
the MVCL's operand 2 line 128, the line that was refetched into slot 0 before
the reset. The sequencer found the stale bit of slot 0 set and read that line
before the MVC's own return arrived.

On 4.1 the 12 runs pass with 4.0's figures (31.94 B/cycle for moves, 8.02 for
translate, first store after 10 cycles, 10,897 cycles in the workload run),
and they take 3.0 s of simulation together. The resets run grows from
14,902 to 16,332 cycles.

``make lowpower-vectors-check`` found the 4.1 generator's output equal to
the 2.1 and 3.0 copies at its default, to 4.0's at eight lanes and to the 4.1
copy's with the option. Its failing case changed line 4000 of ``resets.hex``
and was caught (``differ: byte 260004, line 4000``). ``make lowpower-p2-test``
passed: the changed copy's resets run failed with the line above as its first
error. Its guard was seen to fail by hand on 4.0's ``mce_opbuf.sv``, where
the sed finds no line to change.

Not run
-------

Coverage, both mutant draws and the gate-level bench were not run on 4.1 with
the new vectors. The bench cannot see the slot valid bits, so nothing checks
that the slots are full at the reset except the failing cases above. A change
to the store credits, the slot count or the fetch depth can move that, and
``make lowpower-p2-test`` is the check to rerun then. Only seed 1 was run, and
the new targets are not yet steps of ``make ci``. The vectors of 1.0 and 1.1
come from older generators and are not compared.
