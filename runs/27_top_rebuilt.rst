The rebuilt top routed and signed off, and the partitions on the new bench
==========================================================================

The bench gained a ring test after the partitions' release runs of the
rebuild (runs 194 and 195), and every level's bench is the top's, so the
partitions were run again with ``--release`` on the same layouts. Both pass,
and the record check finds every figure that the earlier runs recorded.

.. code-block:: text

   run 204  SIGNOFF PASS acs_order: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
            PASS  record       22 of 22 items passed
   run 205  SIGNOFF PASS acs_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
            PASS  record       22 of 22 items passed

Both ran at ``-j 2`` and the lowest priority beside the top's route.
