import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases as gen
import gen_depth_cases as depth
import mmr_model as mm


def refusal_stimulus():
    lines = [gen.Line() for _ in range(4)]
    for line in lines:
        line.to_slot(gen.FIRST_SLOT)
    first, slot_c, data = depth.refusal_input(lines[depth.PORT], random.Random(5))
    flags = [0x3] * gen.RESET_CYCLES
    stimulus = mm.Stimulus(gen.PERIODS, gen.PHASES, [line.words() for line in lines], flags, [])
    return stimulus, first, slot_c, data


def outline(frames, port):
    return [(mm.STATUS_NAMES[frame.status], len(frame.data), frame.flags)
            for frame in frames if frame.port == port]


def refused(models, port):
    return [sum(1 for _, where, index, _, _ in model.increments
                if where == port and index == mm.COUNT_REFUSED) for model in models]


class RefusalAtDepth(unittest.TestCase):
    def test_words_of_the_brief(self):
        stimulus, first, _, _ = refusal_stimulus()
        words = stimulus.rx[depth.PORT][first:first + 13]
        self.assertEqual(words[0][:2], (0x1, 0x555555FB))
        self.assertEqual(words[1][:2], (0x0, 0xD5555555))
        self.assertEqual(words[9][0], 0x4)
        self.assertEqual(words[9][1] >> 16, 0xD5FB)
        self.assertEqual(words[10][:2], (0x1, 0x555555FB))
        self.assertEqual(words[11][:2], (0x0, 0xD5555555))

    def test_depth8_accepts_the_third_frame(self):
        stimulus, first, slot_c, data = refusal_stimulus()
        models, frames = depth.evaluate(stimulus)
        self.assertEqual(outline(frames, depth.PORT), [("aborted", 30, 0), ("aborted", 0, 0), ("good", 90, 0)])
        depth.check_refusal(frames, depth.PORT, first, slot_c, data)
        self.assertEqual(refused(models, depth.PORT), [0, 0])

    def test_depth2_refuses_the_third_frame(self):
        stimulus, _, _, _ = refusal_stimulus()
        models, frames = mm.evaluate(stimulus)
        self.assertEqual(outline(frames, depth.PORT), [("aborted", 30, 0), ("aborted", 0, 0)])
        self.assertEqual(refused(models, depth.PORT), [1, 1])


if __name__ == "__main__":
    unittest.main()
