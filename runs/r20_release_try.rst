Run 20: first release run of 1.1
================================

A clean clone of commit 8d7de64 with an empty build folder, 4 flow threads:
``make signoff SIGNOFF_FLAGS="--release -j 10"``, then ``make handoff``.
It took 2 h 5 min for the sign-off target and 5 min for the hand-off.

- ``make`` rebuilt release 1.0 with the final DEF SHA-256
  ``2efc23cb065c7313867fcd7029297baf00e2ac5b7c9a6ce3a5ef08602f2fa9f4``, and
  the ECO with ``6eb6ed462c9084ebf133eba1b566354206efd2221ef03b0139e1c9598c9d983e``,
  both equal to the earlier builds (runs 15 and 18).
- Release 1.0: ``SIGNOFF PASS rxcorr-final: 29 passed`` with the release
  bars and the record check, figures equal to run 13.
- Release 1.1: ``SIGNOFF PASS rxcorr-eco: 30 passed`` with the release bars
  and the record check against run 19's figures.
- Every own check passed on both layouts, the mutant proof included, and
  ``make handoff`` built release 1.1's folder.

One bad-input case failed, so the target ended with an error::

    SCAN CHAIN ERROR chain 4: 3 flops, the table gives 1460
    FAIL scan_gated_chain: the scan check did not name chain 6

``make signoff`` passed release 1.0's chain table on the command line of the
make that ran both the checks and the bad-input cases. A variable given on
the command line reaches every sub-make, so the case's scan check compared
its three-flop chains with the release's table and stopped before it
simulated. The cases now run in a make of their own, and the two scan cases
pin an empty table (commit 6e41fc9). Run 21 repeats the release run on the
fixed commit.
