Reset value of LOOP_GAINS
=========================

The register file reset ``LOOP_GAINS`` to 0x0977_222B (FLL shift 8, DLL integral shift 23),
while the loop engine chapter's Default gains table and its continuous equivalents were made
with the reference model's default, 0x0947_2A2B (FLL shift 10, DLL integral shift 20). At shift
23, ``g(ed, 23)`` is 0 for every ``ed`` from 0 to 32767 and -1 for every negative one, so the code
integrator only steps down and the DLL holds a standing error. At shift 8 the FLL puts 41% of
each epoch's noisy frequency measurement into ``loop_int``. The noisier phase made every
solution noisier, and an aided channel, which runs without its integrator, carried the aid's
error as a standing phase error, so channels lost lock at 45 dB-Hz, most of all with aiding.

The model's closed-loop script only checked that each case stayed within 45 degrees without a
slip, which the wrong value also passed, and it ran the model's default rather than the RTL's
reset value.

Fix
---

The RTL resets ``LOOP_GAINS`` to 0x0947_2A2B, and the host interface model takes its reset from
the loop engine model's default, so the value is written once in the models. The specification's
Loop filters paragraph now gives the figures of that value, and the chapter refers to it. The
closed-loop table was run again at 0x0947_2A2B (run ``loop-gains-reset``) and repeated every row.

``model/loop_closed_loop.py --check`` reads the reset value from the RTL and runs the table's three
45 dB-Hz cases, and fails when a case locks later, slips, ends unlocked, or ends with a larger
phase or code error than its row. The loop engine's unit bench runs it first (run
``loop-gains-check``)::

    0x0977_222B: phase max 23.5, 25.9, 27.3 deg against 10.1, 14.8, 10.8; code 0.211 to 0.215 chip against 0.073 to 0.074: FAIL
    0x0947_2A2B: pass

.. list-table:: 45 dB-Hz cases, seed 7
   :header-rows: 1

   * - case
     - phase max (deg), 0x0977_222B
     - phase max (deg), 0x0947_2A2B
   * - 10 Hz offset
     - 23.5
     - 10.12
   * - 10 Hz offset, 2 m/s^2
     - 25.9
     - 14.84
   * - -25 Hz offset, -2 m/s^2
     - 27.3
     - 10.78

The code error was 0.211 to 0.215 chip at 0x0977_222B and 0.073 to 0.074 chip at 0x0947_2A2B
(runs ``loop-gains-check`` and ``loop-gains-reset``).

The top-level testbench passes in both revisions with the copied package, whose reset value is
now 0x0947_2A2B (run ``loop-gains-bench``). The 16-channel aided runs at 45 dB-Hz that showed the
lock losses were not repeated here; the check holds the model, and the testbench holds the reset
value.
