import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import mmr_model as mm
import gen_cases as g
from mmr_model import SMD_E

def chain(line, rng, count, lane, tail):
    # count express mPackets, each cut by the /S/ of the next in the following word
    line.to_slot(line.slot + 30)
    line.idle(lane)
    for k in range(count):
        line.chars.append((1, mm.START))
        line.chars.append((0, SMD_E))
        # data up to the lane of the next /S/ one word later
        n = 4 - (lane + 2) % 4 if (lane + 2) % 4 else 0
        n += lane
        line.chars += [(0, b) for b in rng.randbytes(n)]
    if tail == "T":
        line.chars += [(0, b) for b in rng.randbytes(3)]
        line.chars.append((1, mm.TERMINATE))
    else:
        line.chars.append((1, mm.ERROR))
        line.chars.append((1, mm.TERMINATE))
    line.idle((-len(line.chars)) % 4)
    line.to_slot(line.slot + 30)
    line.send(g.express(g.make_frame(rng, 64)))

run = g.Run("cut_chain", 99)
rng = random.Random(99)
for port, line in enumerate(run.lines):
    for count in (2, 3, 4, 5, 6):
        for lane in range(4):
            for tail in ("T", "E"):
                chain(line, rng, count, lane, tail)
run.read(-1, mm.ADDR_ID)
run.read_counters()
stimulus = run.stimulus()
models, frames = mm.evaluate(stimulus, need_bounds=True)
mm.expect_accesses(stimulus, models)
run.config["drain_check"] = 0
run.config["latency_check"] = 0
run.config["max_core_cycles"] = models[0].end_cycle + 8000
g.write_case(sys.argv[1], run, stimulus, models, frames)
print(g.summary("cut_chain", models, frames, stimulus))
