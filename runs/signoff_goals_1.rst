signoff_goals_1: goals and faults
=================================

signoff_full_2 was stopped before it reached ``goals`` and ``faults``, so they
were run apart:

.. code-block:: text

   signoff run signoff/mmr_frontend.toml -j 4 --only bench,goals,faults --out build/signoff-goals

   PASS  bench        16 of 16 items passed, 25 s
   FAIL  goals        2 of 3 items passed, 0 s
           fail pending/*: nothing fails under the pending row mmr_frontend:goals: remove the row
   FAIL  faults       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row mmr_frontend:faults: remove the row
           note: no [[fault]] is listed for this run
   figures: bench_drain_cycles=371 bench_express_latency_ns=107.2

Both goals are met (drain 371 of 380 cycles, express latency 107.2 of
115.2 ns), and the project lists no fault of its own. Their rows are removed
from signoff/pending.
