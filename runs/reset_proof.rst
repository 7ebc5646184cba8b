Reset proof of the line buffer's read strobe
============================================

``make check-reset-proof`` (``tests/formal/reset_proof.py``) on the frozen RTL
of commit 658d8f6, WINDOW 3, 2 min 12 s on one core. Its output::

    ram_read[0] without reset ($procmux$2), resets of two cycles or more: 3716 of 3716 signals equal, proved
    ram_read[1] without reset ($procmux$646), resets of two cycles or more: 3716 of 3716 signals equal, proved
    ram_read[2] without reset ($procmux$183), resets of two cycles or more: 3716 of 3716 signals equal, proved
    ram_read[0] without reset ($procmux$2), resets of one cycle allowed: 3714 of 3715 signals equal, fails as it must; unproven: \u_line_buffer.return_valid_gold
    ram_read[1] without reset ($procmux$646), resets of one cycle allowed: 3714 of 3715 signals equal, fails as it must; unproven: \u_line_buffer.return_valid_gold
    ram_read[2] without reset ($procmux$183), resets of one cycle allowed: 3714 of 3715 signals equal, fails as it must; unproven: \u_line_buffer.return_valid_gold
    reset_proof: PASS

It answers the one survivor of sign-off's mutants check (R15, control logic):
``u_core_reset.stage_2`` stuck at 1 in the reset branch of
``u_line_buffer.ram_read``, which takes the core reset away from that register
alone. The proof shows that no run within the specification's reset length can
catch it.

The check was seen to fail on a bad input: in a scratch copy whose proof
environment drops the bound on the reset length in both of its branches
(``assign reset = reset_request;``), the three proofs that must hold are not
proved and the check ends in failure, exit 1::

    ram_read[0] without reset ($procmux$2), resets of two cycles or more: 3714 of 3715 signals equal, NOT PROVED; unproven: \u_line_buffer.return_valid_gold
    ram_read[1] without reset ($procmux$646), resets of two cycles or more: 3714 of 3715 signals equal, NOT PROVED; unproven: \u_line_buffer.return_valid_gold
    ram_read[2] without reset ($procmux$183), resets of two cycles or more: 3714 of 3715 signals equal, NOT PROVED; unproven: \u_line_buffer.return_valid_gold
    ...
    reset_proof: FAIL

(The labels name the environment's define, not what the edited environment
did.) An unproven signal is one that the equivalence passes could not prove
equal within five cycles; no counterexample trace was drawn.
