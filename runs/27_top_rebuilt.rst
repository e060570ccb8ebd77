The rebuilt top routed and signed off, and the partitions on the new bench
==========================================================================

The bench gained a ring test after the partitions' release runs of the
rebuild (runs 194 and 195), and every level's bench is the top's, so the
partitions were run again with ``--release`` on the same layouts, in both
revisions. All four pass, and the record check finds every figure that the
earlier runs recorded.

.. code-block:: text

   run 204  SIGNOFF PASS acs_order: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
            PASS  record       22 of 22 items passed
   run 205  SIGNOFF PASS acs_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
            PASS  record       22 of 22 items passed
   run 206  SIGNOFF PASS acs_order_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
            PASS  record       23 of 23 items passed
   run 207  SIGNOFF PASS acs_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
            PASS  record       23 of 23 items passed

All four ran at ``-j 2`` and the lowest priority beside the top's route.
