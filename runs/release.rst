..
   --------------------------------------------------------------------
   release.rst
   Record: release runs of the sign-off command
   --------------------------------------------------------------------

=========================
Release runs, first pass
=========================

1 Runs
======

``signoff run signoff/LEVEL.toml --release -j 14`` judges a level with the
release bars, in which nothing may be open and the record check compares the
run's main figures with ``runs/signoff.csv``. It was run on the clean
checkout and build folder of S21 to S28, at 74a2e30, on the partitions of
stepping A. The commits after a9b1ccc change only records, documents and the
pending list, so the layouts are those of S21 and S22. R1 passed 28 checks
and R2 29, with the same items as S22 and S21 and the record check added.

==========  ===========  ================  ==================================
Level       Run          Verdict           Record check
==========  ===========  ================  ==================================
flb_load    R1           SIGNOFF PASS      25 of 25 figures within 2%
flb_bank    R2           SIGNOFF PASS      25 of 25 figures within 2%
==========  ===========  ================  ==================================

The release runs of ``flb_top``, ``flb_bank_b`` and ``flb_top_b`` were not
made, nor one ``make signoff`` of all five levels at the release commit. The last of these cannot pass while its pending row stands, since a
release allows nothing open.
