#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Testbench stimulus and model checksums for every run
# ============================================================================

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fdg_codes import (DELAY_MASK, PAD_WORD, Code, delta_code, end_of_line_code,
                       end_of_word_code, encode_line_group, header_code, line_group_codes,
                       pack_codes, run_code, word_due_samples)
from fdg_model import (LANES, SLICES, STREAMS, TAG_LSB, Block, Stream, pair_channels,
                       sample_checksum, split_dest, stream_index)
from fdg_profiles import focusing_profile

STREAM_COUNT = SLICES * LANES * STREAMS
SLICE_STREAMS = LANES * STREAMS

# ----------------------------------------------------------------------------
# Command file layout
# ----------------------------------------------------------------------------

OP_BEAT = 0x1
OP_LINE = 0x2
OP_WRITE = 0x3
OP_READ = 0x4
OP_CHECK = 0x5
OP_RESET = 0x6
OP_STROBE = 0x7
OP_ACTION = 0x8
OP_EXACT = 0x9
OP_HEADER = 0xE
OP_END = 0xF

RESET_CORE = 1
RESET_APB = 2
RESET_BOTH = 3
RESET_ALIGNED = 4

# Beat argument flag: the beat lands in the model before the visits of its own sample
BEAT_RUSHED = 1 << 17

CHECK_OUTPUTS = 1 << 32
CHECK_WEIGHTS = 1 << 33
CHECK_ALTERNATE = 1 << 34

# Measurement groups of port_rate beats
GROUP_INTERLEAVED = 1
GROUP_BURST = 2
GROUP_SPACING = 3

# Directed actions carried out by the testbench
ACTION_APB_RESET_SWEEP = 1
ACTION_STATUS_SWEEP = 2
ACTION_DROP_LANE = 3
ACTION_FIGURES = 4

# Longest APB access with the idle cycle before it: six apb_pclk periods, in
# core cycles, against 25 core cycles a sample period
APB_ACCESS_CYCLES = 60

# From a core reset's strobe to the first APB access after it: 10 cycles to the pin's
# fall, 50 of reset and four APB periods
RESET_APB_CYCLES = 100
SAMPLE_CYCLES = 25

# A word is padded to a beat of its own only this many samples before it is due
PAD_MARGIN = 40

REG_ID = 0x000
REG_STATUS = 0x004
REG_FNUM = 0x008
REG_DEPTH_STEP = 0x00C
REG_WINDOW = 0x100


def command(op, sample, arg=0, data=0):
    return (op << 172) | ((sample & 0xFFFF) << 156) | ((arg & 0xFFFFFFF) << 128) | data


def dest_of(slice_index, lane, stream):
    return (slice_index << 7) | (lane << 4) | stream


def split_stream(stream):
    return stream // SLICE_STREAMS, (stream // STREAMS) % LANES, stream % STREAMS


def line_centres(base, step=2):
    return [(base + step * lane) & 0x3FF for lane in range(LANES)]


def line_params(centres, tag):
    params = 0
    for lane, centre in enumerate(centres):
        params |= (centre & 0x3FF) << (10 * lane)
    return params | ((tag & 3) << TAG_LSB)


def hann_window(entries=64):
    return [max(1, round(4095 * math.cos(math.pi / 2 * index / entries) ** 2))
            for index in range(entries)]


# ----------------------------------------------------------------------------
# Scenario
# ----------------------------------------------------------------------------

class Line:
    def __init__(self, index, start, length, centres, tag, angle, depth):
        self.index = index
        self.start = start
        self.length = length
        self.centres = centres
        self.tag = tag
        self.angle = angle
        self.depth = depth

    def params(self):
        return line_params(self.centres, self.tag)


def land(block, dest, data):
    """Write a beat into a model; 1 when it leaves a header pending."""
    if split_dest(dest)[1] >= LANES:
        return 0
    stream = block.streams[stream_index(*split_dest(dest))]
    held = stream.pend_valid
    block.beat(dest, data)
    return int(stream.pend_valid and not held)


class Word:
    """One code word on its way through the fabric."""

    def __init__(self, value, line, due=None, not_before=0):
        self.value = value
        self.line = line
        self.due = due
        self.not_before = not_before
        self.rush = 0
        self.late = False
        self.freed = None


class Scenario:
    """Stimulus of one run, played through the model sample by sample."""

    def __init__(self, name, samples, apply_delay=4, accept_deadline=2):
        self.name = name
        self.samples = samples
        self.apply_delay = apply_delay
        self.accept_deadline = accept_deadline
        self.lines = []
        self.queues = [[] for _ in range(STREAM_COUNT)]
        self.extra_beats = {}
        # Delay and mirror delay of single streams, checked against their line's codes
        self.exact = {}
        self.apb_ops = []
        self.resets = {}
        self.unchecked = set()
        self.strobes = {}
        self.actions = {}
        self.per_sample = SAMPLE_CYCLES - 3
        self.position = -1
        self.slice_last = {}
        self.lane_last = {}
        self.group_marks = {}
        self.steady_start = 0
        self.group_bits = 0
        self.group_samples = 0
        self.apb_end = 0

    # Lines and groups

    def add_line(self, start, length, centres, tag=None, angle=0.0, depth=45.0):
        index = len(self.lines)
        line = Line(index, start, length, centres, index & 3 if tag is None else tag, angle,
                    depth)
        self.lines.append(line)
        return line

    def profile(self, line, stream, samples=None):
        slice_index, lane, pair = split_stream(stream)
        channel, mirror = pair_channels(slice_index, pair)
        return focusing_profile(channel, mirror, line.centres[lane], line.angle, line.depth,
                                samples or line.length)

    def add_group(self, line, stream, words, not_before=0):
        due = word_due_samples(words)
        for value, sample in zip(words, due):
            self.queues[stream].append(Word(value, line.index,
                                            None if sample is None else line.start + sample,
                                            not_before))

    def add_profile_groups(self, line, streams=None, length=None, tag=None, end_of_line=True):
        for stream in range(STREAM_COUNT) if streams is None else streams:
            delays, steer = self.profile(line, stream, length)
            codes = line_group_codes(line.tag if tag is None else tag, delays, steer)
            if not end_of_line:
                codes = codes[:-1]
            words = pack_codes(codes)
            self.group_bits += 64 * len(words)
            self.group_samples += len(delays)
            self.add_group(line, stream, words)

    # Other stimulus

    def beat(self, sample, dest, data, group=0, words=None, offset=0):
        """A beat outside the fabric; words, when given, count as sent to its stream."""
        self.extra_beats.setdefault(sample, []).append((dest, data, group, words, offset))

    def write(self, sample, address, value, error=False):
        self.apb_ops.append([sample, OP_WRITE, address, value, 0, error])

    def read(self, sample, address, value, mask=0xFFFFFFFF, error=False):
        self.apb_ops.append([sample, OP_READ, address, value, mask, error])

    def program(self, sample, fnum, depth_step, window, entries=None):
        self.write(sample, REG_FNUM, fnum)
        self.write(sample, REG_DEPTH_STEP, depth_step)
        for entry in range(64) if entries is None else entries:
            self.write(sample, REG_WINDOW + 4 * entry, window[entry])

    def apb_schedule(self):
        """Deadlines of the APB accesses, which run one at a time in list order."""
        end = 0
        schedule = []
        for sample, code, address, value, mask, error in self.apb_ops:
            # After a core reset the first access waits for its release and four APB edges
            hold = max([reset * SAMPLE_CYCLES + RESET_APB_CYCLES
                        for reset, kind in self.resets.items()
                        if kind & RESET_CORE and reset <= sample], default=0)
            end = max(sample * SAMPLE_CYCLES, end, hold) + APB_ACCESS_CYCLES
            deadline = -(-end // SAMPLE_CYCLES)
            schedule.append((sample, code, address, value, mask, deadline, error))
        self.apb_end = -(-end // SAMPLE_CYCLES)
        return schedule

    def apb_schedule_end(self):
        self.apb_schedule()
        return self.apb_end

    # Fabric

    def _line_start(self, index):
        if 0 <= index < len(self.lines):
            return self.lines[index].start
        return None

    def _may_send(self, word, sample, epoch):
        """No word of a line before the strobe that starts the line before it."""
        if word.not_before > sample:
            return False
        previous = word.line - 1
        if previous < epoch:
            return True
        start = self._line_start(previous)
        return start is not None and sample >= start

    def _free_slots(self, stream, sample):
        occupied = 0
        for word in self.sent[stream]:
            free = word.freed is not None and sample >= word.freed + 2
            if free and word.late:
                following = self._line_start(word.line + 1)
                free = following is not None and sample >= following + 2
            if not free:
                occupied += 1
        return 16 - occupied

    def _fabric(self, sample, epoch, blocked, taken=0):
        """Beats for one sample, most urgent first, spaced as the port takes them.

        taken beats of the sample go outside the fabric and count against its share.
        """
        beats = []
        if blocked:
            return beats
        free = {stream: self._free_slots(stream, sample) for stream in range(STREAM_COUNT)
                if self.queues[stream]}
        rotation = sample * 37

        lane_gap, pair_gap = self.lane_spacing(sample)

        # A lane takes two beats in a credit loop, so a lane with much to send starts early
        backlog = {}
        for stream in free:
            words = sum(1 for word in self.queues[stream]
                        if self._may_send(word, sample, epoch))
            backlog[stream // 16] = backlog.get(stream // 16, 0) + (words + 1) // 2
        lane_samples = max(pair_gap, 2 * lane_gap) / 2 / SAMPLE_CYCLES

        def rushed_in(stream, when):
            return any(word.rush and word.not_before == when
                       for word in self.queues[stream][:2])

        def rank(stream):
            return min(word.rush for word in self.queues[stream][:2] if word.rush)

        def urgency(stream):
            head = self.queues[stream][0]
            due = head.due if head.due is not None else 1 << 30
            return (due - backlog.get(stream // 16, 0) * lane_samples, -free[stream],
                    (stream + rotation) % STREAM_COUNT)

        # Rushed beats go first by rank, the eastern slices first within a rank since their
        # beats travel longest. Their lanes take nothing in the sample before, so that both
        # credits of the lane are free for them.
        waiting = {stream for stream in free if rushed_in(stream, sample)}
        reserved = {stream // 16 for stream in free if rushed_in(stream, sample + 1)}
        order = sorted(free, key=urgency)
        limit = (SAMPLE_CYCLES if lane_gap else self.per_sample) - taken
        position = max(self.position + 1, sample * SAMPLE_CYCLES)
        while position < (sample + 1) * SAMPLE_CYCLES and len(beats) < limit:
            chosen = None
            candidates = order
            if waiting:
                candidates = sorted(waiting, key=lambda stream: (rank(stream), -stream))
            for stream in candidates:
                queue = self.queues[stream]
                if not queue or free[stream] < 2:
                    continue
                slice_index, lane = stream // SLICE_STREAMS, stream // 16
                if lane in reserved and stream not in waiting:
                    continue
                if position - self.slice_last.get(slice_index, -100) < 7:
                    continue
                history = self.lane_last.get(lane, [-1000, -1000])
                if position - history[-1] < lane_gap or position - history[-2] < pair_gap:
                    continue
                if not self._may_send(queue[0], sample, epoch):
                    continue
                # The last word of a group waits for the next header unless it is due soon;
                # a word inside a group always waits for its partner
                if len(queue) > 1 and not self._may_send(queue[1], sample, epoch):
                    if queue[1].line == queue[0].line:
                        continue
                    if queue[0].due is not None and queue[0].due - sample > PAD_MARGIN:
                        continue
                chosen = stream
                break
            if chosen is None:
                position += 1
                continue
            waiting.discard(chosen)
            queue = self.queues[chosen]
            first = queue.pop(0)
            if queue and self._may_send(queue[0], sample, epoch):
                second = queue.pop(0)
            else:
                second = Word(PAD_WORD, first.line)
            for word in (first, second):
                word.late = word.due is not None and sample >= word.due - 1
                self.sent[chosen].append(word)
            rushed = first.rush or second.rush
            for word in (first, second):
                if word.rush and sample != word.not_before:
                    self.rush_errors.append(f"sample {sample} stream {chosen}: rushed word of "
                                            f"line {word.line} sent after {word.not_before}")
            free[chosen] -= 2
            slice_index, lane, pair = split_stream(chosen)
            self.slice_last[slice_index] = position
            lane_history = self.lane_last.get(chosen // 16, [-1000, -1000])
            self.lane_last[chosen // 16] = lane_history[-1:] + [position]
            self.position = position
            position += 1
            beats.append((dest_of(slice_index, lane, pair), first.value | (second.value << 64),
                          self.group_marks.get(sample, 0), position - sample * SAMPLE_CYCLES,
                          rushed))
        return beats

    def _note_extra(self, sample, dest):
        """Hold the fabric's next beats to the slice and lane of a beat sent outside it."""
        slice_index, lane, _ = split_dest(dest)
        if lane >= LANES:
            return
        position = max(self.position + 1, sample * SAMPLE_CYCLES,
                       self.slice_last.get(slice_index, -100) + 7)
        global_lane = slice_index * LANES + lane
        self.slice_last[slice_index] = position
        history = self.lane_last.get(global_lane, [-1000, -1000])
        self.lane_last[global_lane] = history[-1:] + [position]
        self.position = position

    def lane_spacing(self, sample):
        """Closest beats to one lane, and to one lane two beats apart, in port cycles."""
        if self.group_marks.get(sample) == GROUP_INTERLEAVED:
            return 32, 64
        return 0, 36

    # Play

    def play(self):
        # The main model lands a rushed beat before the visits of the sample that offers it
        # and any other beat apply_delay samples later. The bounds land every beat at once
        # and, with rushed beats, every beat late.
        main = Block()
        early = Block()
        late = Block() if any(word.rush for queue in self.queues for word in queue) else None
        bounds = [model for model in (early, late) if model is not None]
        models = [main] + bounds
        self.sent = [[] for _ in range(STREAM_COUNT)]
        self.rush_errors = []
        pending_headers = 0
        consumed = [0] * STREAM_COUNT
        in_flight = []
        commands = []
        line_at = {line.start: line for line in self.lines}
        epoch = 0
        blackout = set()
        unchecked = set(self.unchecked)
        for sample, kind in self.resets.items():
            if kind & RESET_CORE:
                blackout.update((sample, sample + 1))
                if (kind >> 8) & 15 == 15:
                    # The long reset spans 12 sample periods
                    unchecked.update(range(sample, sample + 16))
                    blackout.update(range(sample, sample + 14))
                else:
                    unchecked.update(range(sample, sample + (4 if kind & RESET_ALIGNED else 3)))
        apb_schedule = self.apb_schedule()
        alternate = set()
        for op in apb_schedule:
            if op[1] == OP_WRITE:
                alternate.update(range(op[0], op[5] + 2))
        blind = True
        race_errors = []
        underruns = 0
        beats_total = 0

        for sample in range(self.samples):
            kind = self.resets.get(sample, 0)
            if kind:
                commands.append(command(OP_RESET, sample, kind, 8))

            # Beats offered in this sample
            beats = []
            for dest, data, group, words, offset in self.extra_beats.get(sample, []):
                beats.append((dest, data, group, offset, False))
                if words is not None:
                    for word in words:
                        self.sent[stream_index(*split_dest(dest))].append(word)
                self._note_extra(sample, dest)
            beats += self._fabric(sample, epoch, sample in blackout, len(beats))
            for dest, data, group, offset, rushed in beats:
                argument = dest | (group << 10) | (offset << 12) | (BEAT_RUSHED if rushed else 0)
                commands.append(command(OP_BEAT, sample, argument, data))
                early.beat(dest, data)
                in_flight.append((sample, dest, data, rushed))
            beats_total += len(beats)

            # Beats that have landed by the visits of this sample
            for offered, dest, data, rushed in in_flight:
                landed = offered <= sample - self.apply_delay
                if offered == sample and rushed or landed and not rushed:
                    pending_headers += land(main, dest, data)
                if landed and late is not None:
                    late.beat(dest, data)
            in_flight = [beat for beat in in_flight if beat[0] > sample - self.apply_delay]

            # Line start, register accesses and directed actions
            line = line_at.get(sample)
            if line is not None:
                commands.append(command(OP_LINE, sample, 0, line.params()))
                for model in models:
                    model.line_transfer(line.params())
                blind = False
            for start, code, address, value, mask, deadline, error in apb_schedule:
                if start != sample:
                    continue
                flags = (int(error) << 80) | (deadline << 64) | ((mask & 0xFFFFFFFF) << 32)
                commands.append(command(code, sample, address, flags | (value & 0xFFFFFFFF)))
                if code == OP_WRITE and not error:
                    for model in models:
                        model.write_register(address, value)
            if sample in self.strobes:
                commands.append(command(OP_STROBE, sample, 0, self.strobes[sample]))
            for action in self.actions.get(sample, []):
                commands.append(command(OP_ACTION, sample, action, 0))

            # Visits, and the same visits with the beats landed at the bounds
            result = main.strobe()
            for bound in bounds:
                bound.strobe()
            busy = {stream_index(*split_dest(dest)) for _, dest, _, _ in in_flight
                    if split_dest(dest)[1] < LANES}
            # The outputs of an unchecked sample may depend on the refill latency
            for index in range(STREAM_COUNT if sample not in unchecked else 0):
                mine = main.streams[index]
                for bound in bounds:
                    other = bound.streams[index]
                    if mine.outputs() != other.outputs():
                        race_errors.append(f"sample {sample} stream {index}: outputs depend "
                                           f"on refill latency")
                    elif index not in busy and mine.state() != other.state():
                        race_errors.append(f"sample {sample} stream {index}: state depends "
                                           f"on refill latency")
            for event in result["events"]:
                index = event["index"]
                for position in range(consumed[index], consumed[index] + event["freed"]):
                    self.sent[index][position].freed = sample
                consumed[index] += event["freed"]
                underruns += int(bool(event.get("underrun")))

            # Checksum and flags
            outputs_checked = sample not in unchecked
            weights_checked = outputs_checked and result["weights_known"] and not blind
            flags = CHECK_OUTPUTS if outputs_checked else 0
            if weights_checked:
                flags |= CHECK_WEIGHTS
            if sample in alternate:
                flags |= CHECK_ALTERNATE
            with_weights = weights_checked and sample not in alternate
            checksum = sample_checksum(result["outputs"], with_weights) if outputs_checked else 0
            commands.append(command(OP_CHECK, sample, 0, flags | checksum))
            for dest, delay, mirror in self.exact.get(sample, []):
                commands.append(command(OP_EXACT, sample, dest, delay | (mirror << 13)))

            # A core reset clears the model after this sample's visits
            if kind & RESET_CORE:
                for model in models:
                    model.reset_core()
                in_flight = []
                self.sent = [[] for _ in range(STREAM_COUNT)]
                consumed = [0] * STREAM_COUNT
                blind = True
                later = [line.index for line in self.lines if line.start > sample]
                epoch = min(later) if later else len(self.lines)
                for queue in self.queues:
                    queue[:] = [word for word in queue if word.line >= epoch]

        header = (LANES | (self.apply_delay << 8) | (self.accept_deadline << 16) |
                  (self.samples << 32) | (self.steady_start << 48))
        commands.insert(0, command(OP_HEADER, 0, 0, header))
        commands.append(command(OP_END, self.samples))
        leftover = sum(len(queue) for queue in self.queues)
        return {"commands": commands, "race_errors": self.rush_errors + race_errors,
                "underruns": underruns, "beats": beats_total, "leftover": leftover,
                "pending": pending_headers}


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

WINDOW = hann_window()
SPARSE_ENTRIES = list(range(0, 64, 4))

# First line start, once every stream holds its first words
FIRST_LINE = 11 * LANES


def standard_lines(scenario, first, count, length, depth=30.0):
    lines = []
    for number in range(count):
        base = 200 + 150 * number
        lines.append(scenario.add_line(first + number * length, length, line_centres(base),
                                       angle=-12 + 8 * number, depth=depth + 5 * number))
    return lines


def code_positions(words):
    """(kind, word index, end offset) of every code, as a stream would read them."""
    from fdg_codes import LAST_START, decode_code
    positions = []
    for index, word in enumerate(words):
        offset = 0
        while True:
            kind, _, length = decode_code(word, offset)
            offset += length
            positions.append((kind, index, offset))
            if kind in ("end_of_word", "end_of_line") or offset > LAST_START:
                break
    return positions


def run_at_word_end(header, word_index, run):
    """Codes that place a run code last in the given word, ending past bit 58."""
    for ones in range(0, 80):
        for zeros in range(0, 60):
            codes = [header] + [delta_code(1 - 2 * (step & 1)) for step in range(ones)]
            codes += [delta_code(0)] * zeros + [run_code(run)]
            positions = code_positions(pack_codes(codes))
            kind, index, offset = positions[-1]
            if (kind == "run" and index == word_index and offset > 58 and
                    all(code[0] != "end_of_word" for code in positions)):
                return codes
    raise ValueError("no placement found")


def run_workload():
    scenario = Scenario("workload", samples=0)
    scenario.program(0, 0x10, 0x8000, WINDOW)
    lines = standard_lines(scenario, FIRST_LINE, 4, 56)
    for line in lines:
        scenario.add_profile_groups(line)
    tail = scenario.add_line(FIRST_LINE + 4 * 56, 40, line_centres(500), angle=5.0)
    scenario.add_profile_groups(tail)
    scenario.steady_start = FIRST_LINE
    scenario.samples = FIRST_LINE + 4 * 56 + 8
    scenario.actions[scenario.samples - 2] = [ACTION_FIGURES]
    return scenario


def run_reset(name, kind):
    scenario = Scenario(name, samples=0)
    scenario.program(0, 0x0C, 0x8000, WINDOW, entries=SPARSE_ENTRIES)
    # Lines long enough for the port to bring every stream's next header in time
    length = 10 * LANES
    lines = standard_lines(scenario, FIRST_LINE, 2, length, depth=60.0)
    for line in lines:
        scenario.add_profile_groups(line)
    if not kind & RESET_CORE:
        # APB resets in every cycle of a transfer while the lines run
        later = scenario.add_line(FIRST_LINE + 2 * length, 50, line_centres(640), angle=3.0,
                                  depth=60.0)
        scenario.add_profile_groups(later)
        scenario.actions[FIRST_LINE + 2] = [ACTION_APB_RESET_SWEEP]
        scenario.samples = later.start + 54
        return scenario
    reset_sample = FIRST_LINE + 60
    scenario.resets[reset_sample] = kind
    # First cycle after the reset: a beat to a missing lane, the line transfer and the first
    # APB access. The line that it starts has no data, so every stream seeks its header.
    scenario.beat(reset_sample + 2, dest_of(2, 7, 1), 0x1234)
    scenario.add_line(reset_sample + 3, 50, line_centres(300))
    scenario.write(reset_sample + 2, REG_FNUM, 0x14)
    scenario.read(reset_sample + 2, REG_STATUS, 0x2, mask=0x3)
    scenario.program(reset_sample + 2, 0x14, 0x6000, WINDOW, entries=SPARSE_ENTRIES[:4])
    first = scenario.add_line(reset_sample + 53, 50, line_centres(600), angle=8.0, depth=60.0)
    scenario.add_profile_groups(first)
    if kind == RESET_CORE:
        second = scenario.add_line(reset_sample + 103, 30, line_centres(400), angle=-6.0,
                                   depth=60.0)
        scenario.add_profile_groups(second)
        scenario.samples = reset_sample + 136
    else:
        scenario.samples = reset_sample + 106
    return scenario


# Core cycles of an APB access that the aligned core resets sweep: five APB periods
# of eleven core cycles at 1.1 GHz, and one more
ALIGNED_CYCLES = 56

# Samples between aligned core resets, enough at 1.1 GHz for the reset, the two
# accesses after it, the two before the next and the offset of the next
ALIGNED_SPACING = 18


def run_apb_core_reset():
    steps = [(offset, write) for offset in range(ALIGNED_CYCLES) for write in (0, 1)]
    scenario = Scenario("apb_core_reset", samples=12 + ALIGNED_SPACING * len(steps) + 30)
    for number, (offset, write) in enumerate(steps):
        scenario.resets[12 + ALIGNED_SPACING * number] = (RESET_CORE | RESET_ALIGNED | (write << 4) |
                                                          (offset << 12))
    # A longer reset with accesses inside it
    scenario.resets[12 + ALIGNED_SPACING * len(steps)] = RESET_CORE | RESET_ALIGNED | (0xF << 8)
    return scenario


def run_full_stream():
    scenario = Scenario("full_stream", samples=FIRST_LINE + 80)
    scenario.program(0, 0x10, 0x8000, WINDOW, entries=SPARSE_ENTRIES)
    line = scenario.add_line(FIRST_LINE, 75, line_centres(480), angle=-4.0)
    # Every lane of the observed slice holds a full stream
    full = [stream_index(4, 1, 5)] + [stream_index(0, lane, 9) for lane in range(LANES)]
    for stream in range(STREAM_COUNT):
        if stream not in full:
            scenario.add_profile_groups(line, [stream])
            continue
        # A run early in the line keeps the head word, so the buffer stays full. Two words
        # of deltas follow, then words of one delta each, so that the stream reaches every
        # word the buffer held at the second drop within the line.
        delays, steer = scenario.profile(line, stream)
        codes = [header_code(line.tag, delays[0], steer), run_code(40)]
        codes += [delta_code(4 - 8 * (step & 1)) for step in range(11)]
        for step in range(30):
            codes += [delta_code(3 - 6 * (step & 1)), end_of_word_code()]
        codes += [end_of_line_code()]
        scenario.add_group(line, stream, pack_codes(codes))
    # Broken rule: a beat into a full stream, in the middle of the run
    junk = 0x5555555555555555 | (0x5555555555555555 << 64)
    drop_sample = FIRST_LINE + 25
    for stream in full:
        scenario.beat(drop_sample, dest_of(*split_stream(stream)), junk)
    scenario.read(FIRST_LINE + 5, REG_STATUS, 0x0, mask=0x3)
    scenario.read(drop_sample + 6, REG_STATUS, 0x1, mask=0x3)
    scenario.write(drop_sample + 10, REG_STATUS, 0x1)
    scenario.read(drop_sample + 10, REG_STATUS, 0x0, mask=0x3)

    # Again with one slot free, once the stream has left the run's word, one lane a sample.
    # The beats reach the lanes after the sample's bank reads, so a lane that writes one
    # instead of dropping it does so at once.
    for stream in full:
        slice_index, lane, pair = split_stream(stream)
        scenario.beat(FIRST_LINE + 44 + lane, dest_of(slice_index, lane, pair), junk, offset=17)
    scenario.read(FIRST_LINE + 44 + LANES + 6, REG_STATUS, 0x1, mask=0x3)
    return scenario


# A header prefix away from bit 0, which a visit reads as six bits of delta 0
MISPLACED_HEADER = Code("misplaced_header", [1, 1, 1, 1, 0, 0])


def directed_codes(pair, header):
    """Codes of the directed groups that long_run gives pairs 12 to 15 of every lane."""
    if pair == 12:
        # Misplaced header prefix followed by an end-of-word code, which ends the word
        return ([header, delta_code(1), delta_code(1), MISPLACED_HEADER, end_of_word_code()] +
                [delta_code(2 - step % 4) for step in range(20)] + [end_of_line_code()])
    if pair == 13:
        # Header alone in its word, then a word that starts with an end-of-word code. That
        # code reads as a delta of 0 and ends the word, so the deltas behind it are never read.
        unread = [end_of_word_code()] + [delta_code(3)] * 8
        return [[header, end_of_word_code()], unread,
                [delta_code(1 + step % 3) for step in range(20)] + [end_of_line_code()]]
    if pair == 14:
        # Misplaced header prefixes between deltas, packed by word so that none starts a word
        first = [header, delta_code(1), MISPLACED_HEADER, delta_code(-2), MISPLACED_HEADER,
                 delta_code(1)]
        second = [delta_code(-1), MISPLACED_HEADER, delta_code(2), MISPLACED_HEADER,
                  delta_code(-1), end_of_line_code()]
        return [first, second]
    # Runs that last past the last visit of a sample
    return ([header] + [delta_code(1)] * 3 + [run_code(20)] + [delta_code(-1)] * 3 +
            [run_code(30)] + [delta_code(2)] * 2 + [end_of_line_code()])


def pack_part(codes):
    """Words of a part; a part that starts with an end-of-word code is one word, as written."""
    if codes[0].kind != "end_of_word":
        return pack_codes(codes)
    bits = [bit for code in codes for bit in code.bits]
    bits += [1] * (64 - len(bits))
    return [sum(bit << position for position, bit in enumerate(bits))]


def run_long_run():
    scenario = Scenario("long_run", samples=FIRST_LINE + 150)
    # An f-number of 1/16 and a depth step of 1 open the aperture over the whole array
    # within the line, so that every slice reads most window entries.
    scenario.program(0, 0x01, 0xFFFF, WINDOW, entries=SPARSE_ENTRIES)
    line = scenario.add_line(FIRST_LINE, 145, line_centres(520), angle=2.0)
    long_streams = {stream_index(slice_index, slice_index % 4, 3 + slice_index)
                    for slice_index in range(SLICES)}
    for stream in range(STREAM_COUNT):
        pair = stream % STREAMS
        if pair >= 12:
            delays, steer = scenario.profile(line, stream, 1)
            codes = directed_codes(pair, header_code(line.tag, delays[0], steer))
            if isinstance(codes[0], list):
                words = [word for part in codes for word in pack_part(part)]
            else:
                words = pack_codes(codes)
            scenario.add_group(line, stream, words)
            continue
        if stream not in long_streams:
            scenario.add_profile_groups(line, [stream], length=80)
            continue
        delays, steer = scenario.profile(line, stream, 1)
        codes = run_at_word_end(header_code(line.tag, delays[0], steer), 1, 110)
        run_sample = len(codes) - 1
        codes += [delta_code(1)] * 8 + [delta_code(-3)] * 8 + [end_of_line_code()]
        # The words behind the run come in its middle, while the buffer is empty
        scenario.add_group(line, stream, pack_codes(codes))
        for word in scenario.queues[stream][2:]:
            word.not_before = line.start + run_sample + 55
    return scenario


def run_underrun():
    scenario = Scenario("underrun", samples=FIRST_LINE + 160)
    scenario.program(0, 0x10, 0x8000, WINDOW, entries=SPARSE_ENTRIES)
    lines = [scenario.add_line(FIRST_LINE, 60, line_centres(330), angle=-10.0, depth=20.0),
             scenario.add_line(FIRST_LINE + 60, 50, line_centres(700), angle=10.0),
             scenario.add_line(FIRST_LINE + 110, 45, line_centres(450), angle=0.0)]
    groups = {(line.index, stream): encode_line_group(line.tag, *scenario.profile(line, stream))
              for line in lines for stream in range(STREAM_COUNT)}
    # One stream in every lane runs through more than 16 words of dense delta codes in lines 0
    # and 1 and is starved in line 2, so that the slot at its read pointer holds an old word.
    starved = []
    for slice_index in range(SLICES):
        for lane in range(LANES):
            stream = stream_index(slice_index, lane, 1 + (5 * slice_index + 3 * lane) % 15)
            for line in lines:
                delays, steer = scenario.profile(line, stream, 1)
                codes = [header_code(line.tag, delays[0], steer)]
                codes += [delta_code((2 + step % 5) * (1 - 2 * (step & 1)))
                          for step in range(line.length - 1)]
                groups[(line.index, stream)] = pack_codes(codes + [end_of_line_code()])
            starved.append(stream)

    # Pair 0 of every lane loses its line-1 header and seeks while the line's words arrive
    headless = [stream_index(slice_index, lane, 0)
                for slice_index in range(SLICES) for lane in range(LANES)]
    for line in lines:
        for stream in range(STREAM_COUNT):
            words = groups[(line.index, stream)]
            if line.index == 1 and stream in headless:
                # Lost header: the first beat of the group never arrives
                words = words[2:]
            if line.index < 2 or stream not in starved:
                scenario.add_group(line, stream, words)
                continue

            # Starved: the group stops after its first beat, which goes out on its own so that
            # no padding word ends the line early. Four such beats go out a sample.
            scenario.add_group(line, stream, words[:2])
            head = scenario.queues[stream][-2:]
            del scenario.queues[stream][-2:]
            sample = line.start - 6 - starved.index(stream) % 10
            scenario.beat(sample, dest_of(*split_stream(stream)), words[0] | (words[1] << 64),
                          words=head)
    return scenario


def run_port_rate():
    scenario = Scenario("port_rate", samples=FIRST_LINE + 80, apply_delay=8,
                        accept_deadline=6)
    scenario.program(0, 0x10, 0x8000, WINDOW, entries=SPARSE_ENTRIES)
    line = scenario.add_line(FIRST_LINE + 35, 45, line_centres(560), angle=-3.0)
    burst_streams = [stream_index(7, 3, pair) for pair in range(8)]
    spacing_streams = [stream_index(3, pair % 4, 8 + pair // 4) for pair in range(12)]
    burst_sample = FIRST_LINE
    spacing_sample = FIRST_LINE + 12
    for sample in range(2, 12):
        scenario.group_marks[sample] = GROUP_INTERLEAVED
    # The measured beats go out in list order, lanes in turn
    measured = burst_streams + spacing_streams
    order = measured + [stream for stream in range(STREAM_COUNT) if stream not in measured]
    for stream in order:
        delays, steer = scenario.profile(line, stream)
        words = encode_line_group(line.tag, delays, steer)
        if stream not in measured:
            scenario.add_group(line, stream, words)
            continue
        # The first beat of these streams goes in a measured group
        if len(words) < 2:
            words = words + [PAD_WORD]
        group = GROUP_BURST if stream in burst_streams else GROUP_SPACING
        sample = burst_sample if group == GROUP_BURST else spacing_sample
        scenario.add_group(line, stream, words)
        head = scenario.queues[stream][:2]
        del scenario.queues[stream][:2]
        scenario.beat(sample, dest_of(*split_stream(stream)),
                      words[0] | (words[1] << 64), group, head)
        for word in scenario.queues[stream]:
            word.not_before = spacing_sample + 8
    return scenario


def run_registers():
    scenario = Scenario("registers", samples=0)
    scenario.read(0, REG_ID, 0x46440000 | LANES)
    scenario.read(0, REG_STATUS, 0x0)
    scenario.read(0, REG_FNUM, 0x0)
    scenario.read(0, REG_DEPTH_STEP, 0x0)
    scenario.program(0, 0x10, 0x8000, WINDOW, entries=SPARSE_ENTRIES)
    lines = [scenario.add_line(FIRST_LINE + 50 * number, 50,
                               line_centres(380 + 8 * number),
                               angle=-7.0 + 4 * number) for number in range(4)]
    for line in lines:
        scenario.add_profile_groups(line)
    # Register map while the lines run; the weights follow every FNUM, DEPTH_STEP and
    # WINDOW write from the end of its access
    start = FIRST_LINE + 2
    scenario.write(start, REG_FNUM, 0xFFFFFFFF)
    scenario.read(start, REG_FNUM, 0xFF)
    scenario.write(start, REG_DEPTH_STEP, 0xFFFFFFFF)
    scenario.read(start, REG_DEPTH_STEP, 0xFFFF)
    scenario.write(start, REG_ID, 0xFFFFFFFF)
    scenario.read(start, REG_ID, 0x46440000 | LANES)
    scenario.write(start, REG_WINDOW + 4 * 63, 0xFFFFFFFF)
    scenario.read(start, REG_WINDOW + 4 * 63, 0x0)
    for address in (0x001, 0x002, 0x00B, 0x010, 0x014, 0x0FC, 0x101, 0x200, 0x204, 0x7FC, 0xFFC):
        scenario.write(start, address, 0xA5A5A5A5, error=True)
        scenario.read(start, address, 0x0, mask=0x0, error=True)
    scenario.read(start, REG_FNUM, 0xFF)
    scenario.read(start, REG_DEPTH_STEP, 0xFFFF)
    scenario.read(start, REG_STATUS, 0x0)
    scenario.write(start, REG_FNUM, 0x20)
    scenario.write(start, REG_DEPTH_STEP, 0xC000)
    scenario.write(start, REG_WINDOW + 4 * 0, 0x7FF)
    scenario.write(start, REG_WINDOW + 4 * 5, 0xABC)
    done = scenario.apb_schedule_end()
    scenario.actions[done + 1] = [ACTION_DROP_LANE]
    scenario.read(done + 4, REG_STATUS, 0x2, mask=0xFFFF0003)
    scenario.write(done + 4, REG_STATUS, 0x2)
    scenario.read(done + 4, REG_STATUS, 0x0, mask=0xFFFF0003)
    sweep = scenario.apb_schedule_end() + 1
    scenario.actions[sweep] = [ACTION_STATUS_SWEEP]
    scenario.samples = FIRST_LINE + 200 + 4
    return scenario


def run_line_edges():
    scenario = Scenario("line_edges", samples=FIRST_LINE + 180)
    scenario.program(0, 0x10, 0x8000, WINDOW, entries=SPARSE_ENTRIES)
    first = FIRST_LINE
    lines = [scenario.add_line(first, 45, line_centres(420), angle=6.0),
             scenario.add_line(first + 45, 45, line_centres(430), angle=-6.0),
             scenario.add_line(first + 90, 45, line_centres(440), angle=0.0),
             scenario.add_line(first + 135, 40, line_centres(450), angle=9.0)]
    late = {stream_index(s, 0, p) for s in range(SLICES) for p in range(0, 16, 3)}
    early = {stream_index(s, 1, p) for s in range(SLICES) for p in range(1, 16, 3)}
    no_end = {stream_index(s, 2, p) for s in range(SLICES) for p in range(2, 16, 3)}
    bad_tag = {stream_index(s, 3, p) for s in range(SLICES) for p in range(0, 16, 4)}
    for line in lines:
        for stream in range(STREAM_COUNT):
            length = line.length
            tag = line.tag
            end_of_line = True
            if line.index == 0 and stream in late:
                length += 25
            if line.index == 0 and stream in early:
                length -= 20
            if line.index == 0 and stream in no_end:
                # Three or more words, an odd number, so the last one shares a beat with the
                # next header
                length -= 12
                end_of_line = False
                while True:
                    codes = line_group_codes(line.tag, *scenario.profile(line, stream, length))
                    count = len(pack_codes(codes[:-1]))
                    if count >= 3 and count % 2 == 1:
                        break
                    length += 1 if count < 3 else -1
            if line.index == 1 and stream in bad_tag:
                tag = (line.tag + 2) & 3
            scenario.add_profile_groups(line, [stream], length=length, tag=tag,
                                        end_of_line=end_of_line)
            if line.index == 0 and stream in no_end:
                scenario.queues[stream][-1].not_before = line.start + 2
    # A strobe eight cycles after a regular one, while the visits run and a line start waits
    scenario.strobes[lines[2].start - 1] = 8

    # Line 3 headers sent right behind the strobe that starts line 2. In one lane of each
    # slice the first twelve pairs skip line 2 and seek at its start without reading, so the
    # bank is free to write the header ahead of the later visits, while the line 2 header is
    # still recorded, and it waits as pending. These beats go first (rank 1), then those to
    # lanes whose visits all read.
    rushed = {}
    for slice_index in range(SLICES):
        busy_lane = slice_index % 4
        open_lane = (slice_index + 1) % 4
        rushed[stream_index(slice_index, open_lane, 12 + slice_index % 4)] = 1
        rushed[stream_index(slice_index, busy_lane, 15 - slice_index % 3)] = 2
        if slice_index < 4:
            rushed[stream_index(slice_index, open_lane, 12 + (slice_index + 2) % 4)] = 3
        for pair in range(12):
            queue = scenario.queues[stream_index(slice_index, open_lane, pair)]
            queue[:] = [word for word in queue if word.line != 2]
    for stream, rank in rushed.items():
        header = next(word for word in scenario.queues[stream] if word.line == 3)
        header.rush = rank
        header.not_before = lines[2].start
    return scenario


# Directed windows in which the testbench predicts the refill path cycle by cycle
ACTION_PORT_TIMING = 9
ACTION_TRACK = 10

# Credit timing rounds: beats to one lane each, the first held through the busy window
# of its stream's visit
ROUND_BEATS = 5
ROUND_SAMPLES = 3
WORD_MASK = (1 << 64) - 1


def credit_rounds():
    """Every stream of one lane in each slice, lane s - 1 in slice s, slice 1 first."""
    slices = [1] + [slice_index for slice_index in range(SLICES) if slice_index != 1]
    return [(slice_index, (slice_index + LANES - 1) % LANES, pair)
            for slice_index in slices for pair in range(STREAMS)]


def stale_record_lines(scenario, lines, start, stream, shapes, shared_beat=False,
                       late_pending=False):
    """Three lines for one stream, whose second line starts past a stale header record."""
    first = len(lines)
    lengths = (5, 10, 12)
    offsets = (0, 5, 15)
    for (centre, angle, depth), length, offset in zip(shapes, lengths, offsets):
        lines.append(scenario.add_line(start + offset, length, line_centres(centre),
                                       angle=angle, depth=depth))
    ending, line, following = lines[first:]
    dest = dest_of(*split_stream(stream))
    slice_index, _, pair = split_stream(stream)
    for each in (ending, line, following):
        scenario.add_profile_groups(each, [stream])
    queue = scenario.queues[stream]
    heads = []
    for each in (ending, line, following):
        head = [word for word in queue if word.line == each.index][:2]
        if len(head) < 2:
            head.append(Word(PAD_WORD, each.index))
        for word in head:
            if word in queue:
                queue.remove(word)
        heads.append(head)
    if any(word.line in (ending.index, line.index) for word in queue):
        raise ValueError(f"a group of lines {ending.index} and {line.index} "
                         "does not fit in its header beat")
    for word in queue:
        word.not_before = line.start + 1

    # The stream has no header at the start of the first line and seeks. With u the strobe
    # that starts the second line, the first line's header goes out in cycle u - 22 + q - s
    # for pair q of slice s. It reaches the lane in cycle 2 of the stream's visit in the last
    # sample of the first line, in its busy window, so it is recorded after that visit. The
    # second line's header goes out a cycle later and is written before the line start,
    # where it is pending, so the record is stale. The third line's header goes out in
    # u + 16 and is written after the line-start visit of the second line, so no third header
    # moves the record. The stream must start the second line at its header, exact from its
    # sample 0.
    #
    # For a late pair the last visit ends too close to the line start for two beats, which
    # land five cycles apart. There the first two groups must be one word each, and both
    # headers go out together in the first beat.
    #
    # With late_pending the record is the only header held in the slice's start cycle, five
    # cycles after u. The first line's header goes out in cycle u - 19 + q - s and is written
    # right after the busy window of the stream's last visit of the first line. The second
    # line's header goes out in u + 1 and is written after the start cycle and before the
    # line-start visit is prepared in u + 5 + q, which needs a pair q of at least s + 3.
    strobe = line.start * SAMPLE_CYCLES
    early = strobe - 22 + pair - slice_index
    if late_pending:
        if pair < slice_index + 3:
            raise ValueError(f"pair {pair} of slice {slice_index} is prepared before a header "
                             "sent after the strobe is written")
        beats = ((strobe - 19 + pair - slice_index, heads[0]), (strobe + 1, heads[1]),
                 (strobe + 16, heads[2]))
    elif shared_beat:
        if any(word.value != PAD_WORD for word in heads[0][1:] + heads[1][1:]):
            raise ValueError(f"a group of lines {ending.index} and {line.index} "
                             "takes more than one word")
        heads[:2] = [[heads[0][0], heads[1][0]]]
        beats = ((early, heads[0]), (strobe + 16, heads[1]))
    else:
        beats = ((early, heads[0]), (early + 1, heads[1]), (strobe + 16, heads[2]))
    sent = []
    for cycle, head in beats:
        sample, offset = divmod(cycle, SAMPLE_CYCLES)
        scenario.beat(sample, dest, head[0].value | (head[1].value << 64), words=head,
                      offset=offset)
        sent.append(sample)

    # The second line is checked against its codes. The model, given the headers in the
    # device's order, must decode the same delays.
    delays, steer = scenario.profile(line, stream)
    wanted = [(delay, (delay + steer) & DELAY_MASK) for delay in delays]
    replay = Stream()
    for word in [word for head in heads[:-1] for word in head]:
        replay.write_word(word.value)
    decoded = []
    for number in range(line.length):
        replay.visit(number == 0, line.tag)
        decoded.append(replay.outputs())
        if number == 0:
            for word in heads[-1]:
                replay.write_word(word.value)
    if decoded != wanted:
        raise ValueError(f"the model does not start line {line.index} at its header")
    for number, (delay, mirror) in enumerate(wanted):
        scenario.exact.setdefault(line.start + number, []).append((dest, delay, mirror))

    # As for lines 6 to 8, the model lands the beats late, so the samples from the first
    # header beat to the end of the second line are tracked from the observed transfers
    tracked = range(sent[0], following.start)
    scenario.unchecked.update(tracked)
    scenario.actions.setdefault(sent[0], []).extend([
        ACTION_PORT_TIMING | ((len(tracked) + 2) << 8),
        ACTION_TRACK | (dest << 8) | (len(tracked) << 18)])


def empty_line_lines(scenario, lines, start, stream, shapes):
    """Three lines for one stream that has no group in the second, past a stale record."""
    first = len(lines)
    lengths = (5, 6, 8)
    offsets = (0, 5, 11)
    for (centre, angle, depth), length, offset in zip(shapes, lengths, offsets):
        lines.append(scenario.add_line(start + offset, length, line_centres(centre),
                                       angle=angle, depth=depth))
    before = lines[first - 1]
    ending, line, following = lines[first:]
    dest = dest_of(*split_stream(stream))
    slice_index, _, pair = split_stream(stream)
    for each in (before, ending, following):
        scenario.add_profile_groups(each, [stream])
    queue = scenario.queues[stream]
    heads = []
    for each in (ending, following):
        head = [word for word in queue if word.line == each.index][:2]
        if len(head) < 2:
            head.append(Word(PAD_WORD, each.index))
        for word in head:
            if word in queue:
                queue.remove(word)
        heads.append(head)
    if any(word.line == ending.index for word in queue):
        raise ValueError(f"the group of line {ending.index} does not fit in its header beat")
    rest = [word for word in queue if word.line == following.index]
    for word in rest:
        word.not_before = line.start + 1

    # The stream decodes the line before the first and holds its last pair, then seeks
    # through the first line. With u the strobe that starts the second line, the first
    # line's header goes out in u - 19 + q - s and is recorded after the stream's last
    # visit of the first line. The third line's header goes out in u + 1 and pends before
    # the line-start visit of the second line, which needs a pair q of at least s + 3.
    # That visit passes over the stale record, finds the third line's header and waits
    # there. The third line shares the low bit of its tag with the first, so the stale
    # record must be gone by its line start.
    if pair < slice_index + 3:
        raise ValueError(f"pair {pair} of slice {slice_index} is prepared before a header "
                         "sent after the strobe is written")
    strobe = line.start * SAMPLE_CYCLES
    beats = ((strobe - 19 + pair - slice_index, heads[0]), (strobe + 1, heads[1]))
    sent = []
    for cycle, head in beats:
        sample, offset = divmod(cycle, SAMPLE_CYCLES)
        scenario.beat(sample, dest, head[0].value | (head[1].value << 64), words=head,
                      offset=offset)
        sent.append(sample)

    # The second line holds the last pair of the line before, and the third is decoded
    # from its header. The model, given the words in the device's order, must agree.
    delays, steer = scenario.profile(before, stream)
    replay = Stream()
    replay.delay = delays[-1]
    replay.steer = steer
    wanted = [replay.outputs()] * line.length
    delays, steer = scenario.profile(following, stream)
    wanted += [(delay, (delay + steer) & DELAY_MASK) for delay in delays]
    for word in heads[0] + heads[1]:
        replay.write_word(word.value)
    decoded = []
    for number in range(line.length):
        replay.visit(number == 0, line.tag)
        decoded.append(replay.outputs())
    for word in rest:
        replay.write_word(word.value)
    for number in range(following.length):
        replay.visit(number == 0, following.tag)
        decoded.append(replay.outputs())
    if wanted[line.length] == wanted[0]:
        raise ValueError(f"line {following.index} starts at the pair held from "
                         f"line {before.index}")
    if decoded != wanted:
        raise ValueError(f"the model does not start line {following.index} at its header")
    for number, (delay, mirror) in enumerate(wanted):
        scenario.exact.setdefault(line.start + number, []).append((dest, delay, mirror))

    tracked = range(sent[0], following.start + following.length)
    scenario.unchecked.update(tracked)
    scenario.actions.setdefault(sent[0], []).extend([
        ACTION_PORT_TIMING | ((len(tracked) + 2) << 8),
        ACTION_TRACK | (dest << 8) | (len(tracked) << 18)])


def promoted_record_lines(scenario, lines, start, stream, shapes):
    """Three lines for one stream whose records are promoted pending headers."""
    first = len(lines)
    lengths = (6, 6, 8)
    offsets = (0, 6, 12)
    for (centre, angle, depth), length, offset in zip(shapes, lengths, offsets):
        lines.append(scenario.add_line(start + offset, length, line_centres(centre),
                                       angle=angle, depth=depth))
    ending, line, following = lines[first:]
    dest = dest_of(*split_stream(stream))
    for each in (ending, line, following):
        scenario.add_profile_groups(each, [stream])
    queue = scenario.queues[stream]
    heads = []
    for each in (ending, line, following):
        head = [word for word in queue if word.line == each.index][:2]
        if len(head) < 2:
            head.append(Word(PAD_WORD, each.index))
        for word in head:
            if word in queue:
                queue.remove(word)
        heads.append(head)
    if any(word.line in (ending.index, line.index) for word in queue):
        raise ValueError(f"a group of lines {ending.index} and {line.index} "
                         "does not fit in its header beat")
    for word in queue:
        word.not_before = line.start + 1

    # The first line's header lands a sample before its line start. The second line's
    # header goes out with the strobe that starts the first line and pends behind the
    # record, and the third line's header goes out a cycle after the strobe that starts
    # the second line and pends behind the second line's. Each line-start visit consumes
    # the record and promotes the pending header, and the next line start reads the
    # promoted tag, so a wrong one passes over the second line's header.
    beats = (((ending.start - 1) * SAMPLE_CYCLES, heads[0]),
             (ending.start * SAMPLE_CYCLES, heads[1]),
             (line.start * SAMPLE_CYCLES + 1, heads[2]))
    sent = []
    for cycle, head in beats:
        sample, offset = divmod(cycle, SAMPLE_CYCLES)
        scenario.beat(sample, dest, head[0].value | (head[1].value << 64), words=head,
                      offset=offset)
        sent.append(sample)
    for each in (ending, line, following):
        delays, steer = scenario.profile(each, stream)
        for number, delay in enumerate(delays):
            scenario.exact.setdefault(each.start + number, []).append(
                (dest, delay, (delay + steer) & DELAY_MASK))

    tracked = range(sent[0], following.start + following.length)
    scenario.unchecked.update(tracked)
    scenario.actions.setdefault(sent[0], []).extend([
        ACTION_PORT_TIMING | ((len(tracked) + 2) << 8),
        ACTION_TRACK | (dest << 8) | (len(tracked) << 18)])


def run_record_clear():
    scenario = Scenario("record_clear", samples=0, accept_deadline=3)
    lines = [scenario.add_line(15, 14, line_centres(410), angle=4.0),
             scenario.add_line(29, 10, line_centres(460), angle=-8.0, depth=25.0)]

    # Lane 0 of every slice only. Every stream but one jumps to its header at the start of
    # line 0 and reads it, so the bank is free only at the grant of the stream that seeks.
    # That grant is the write-back cycle of the target's visit three places before it.
    streams = []
    seeking = []
    targets = []
    for slice_index in range(SLICES):
        target = 5 if slice_index < 4 else 11
        targets.append(stream_index(slice_index, 0, target))
        seeking.append(stream_index(slice_index, 0, target + 3))
        streams += [stream_index(slice_index, 0, pair) for pair in range(STREAMS)]
    scenario.add_profile_groups(lines[0], [stream for stream in streams if stream not in seeking])
    scenario.add_profile_groups(lines[1], streams)

    # The target's line 1 header is sent right behind the strobe that starts line 0 and
    # reaches the lane during the visits, while the line 0 header is still recorded. The
    # lane holds it until the target's visit has written back, and it waits as pending.
    # The earlier target goes first, the eastern slices first within a target, so that
    # every beat reaches its lane between the strobe and the target's write-back.
    order = [3, 2, 1, 0, 7, 6, 5, 4]
    for slice_index in order:
        stream = targets[slice_index]
        queue = scenario.queues[stream]
        head = [word for word in queue if word.line == 1][:2]
        if len(head) < 2:
            head.append(Word(PAD_WORD, 1))
        for word in head:
            if word in queue:
                queue.remove(word)
        for word in queue:
            if word.line == 1:
                word.not_before = lines[0].start + 1
        scenario.beat(lines[0].start, dest_of(*split_stream(stream)),
                      head[0].value | (head[1].value << 64), words=head)

    # Lines 2 and 3 for pair 9 of lanes 0 and 4 of slice 0 and pair 7 of lane 4 of slice 2
    # only, so that their banks are free while line 2 starts. The line 3 header is sent with
    # the strobe that starts line 2 and lands before the stream's line-start visit clears
    # the record, so it waits as pending and line 3 starts at its slot. Pair 7 of slice 2
    # seeks through lines 0 and 1 and waits at its recorded line 2 header. Its visit comes
    # first, so its beat goes first and lands before that visit is prepared. A record
    # overwritten by the line 3 header would start line 2 there.
    lines += [scenario.add_line(39, 8, line_centres(380), angle=6.0, depth=35.0),
              scenario.add_line(47, 8, line_centres(430), angle=-4.0, depth=30.0)]
    pending = [stream_index(2, 4, 7), stream_index(0, 0, 9), stream_index(0, 4, 9)]
    scenario.add_profile_groups(lines[0], pending[2:])
    scenario.add_profile_groups(lines[1], pending[2:])
    scenario.add_profile_groups(lines[2], pending)
    scenario.add_profile_groups(lines[3], pending)
    for stream in pending:
        queue = scenario.queues[stream]
        head = [word for word in queue if word.line == 3][:2]
        for word in head:
            queue.remove(word)
        if len(head) < 2:
            head.append(Word(PAD_WORD, 3))
        for word in queue:
            if word.line == 3:
                word.not_before = lines[2].start + 1
        scenario.beat(lines[2].start, dest_of(*split_stream(stream)),
                      head[0].value | (head[1].value << 64), words=head)

    # Lines 4 and 5 for three streams whose visit comes too early in the sample for a header
    # sent with the strobe to pend. Each misses its line 4 header at the line start and seeks.
    # A sample later the late line 4 headers go out, then the line 5 headers, the eastern
    # slices first since their beats travel longest. Both land between two visits of their
    # stream, so the second pends behind the first. Line 4 is then decoded from a sample that
    # the refill timing sets.
    lines += [scenario.add_line(58, 8, line_centres(400), angle=2.0, depth=28.0),
              scenario.add_line(66, 8, line_centres(440), angle=-6.0, depth=32.0)]
    late = [stream_index(5, 3, 0), stream_index(4, 0, 4), stream_index(0, 3, 1)]
    sent = lines[4].start + 1
    scenario.add_profile_groups(lines[5], late)
    following = []
    for stream in late:
        delays, steer = scenario.profile(lines[4], stream, 1)
        header = pack_codes([header_code(lines[4].tag, delays[0], steer), end_of_line_code()])
        queue = scenario.queues[stream]
        head = [word for word in queue if word.line == 5][:2]
        for word in head:
            queue.remove(word)
        if len(head) < 2:
            head.append(Word(PAD_WORD, 5))
        for word in queue:
            if word.line == 5:
                word.not_before = sent + 1
        words = [Word(header[0], 4), Word(PAD_WORD, 4)]
        dest = dest_of(*split_stream(stream))
        scenario.beat(sent, dest, words[0].value | (words[1].value << 64), words=words)
        following.append((dest, head))
    for dest, head in following:
        scenario.beat(sent, dest, head[0].value | (head[1].value << 64), words=head)

    # The case gives no checksum for the samples of line 4, since the sample in which a
    # stream finds its late header follows from the port timing that the beats meet. The
    # testbench predicts each bank write from the observed transfers, lands the beats of the
    # late streams in shadow copies of its model there, and checks every pair of these
    # samples, those of the late streams against the shadows.
    tracked = range(sent, lines[5].start)
    scenario.unchecked.update(tracked)
    actions = scenario.actions.setdefault(sent, [])
    actions.append(ACTION_PORT_TIMING | ((len(tracked) + 2) << 8))
    for stream in late:
        actions.append(ACTION_TRACK | (dest_of(*split_stream(stream)) << 8) | (len(tracked) << 18))

    # Credit timing rounds after the last line, in lanes whose streams all seek without a
    # header, so that no visit reads. The first beat of a round, for stream q of slice s, is
    # transferred in cycle u + q - s after a strobe in cycle u, which brings it to the head
    # of its landing buffer in cycle -1 of the stream's visit, so that it waits out the busy
    # window. The second waits for the spacing to its slice, and the third, with the fourth
    # behind it, waits for the first beat's credit with rf_tready low. A credit a cycle
    # early or late moves the rise of rf_tready by that cycle.
    first = lines[5].start + lines[5].length + 3
    junk = 0x5555555555555555 | (0x5555555555555555 << 64)
    rounds = credit_rounds()
    for number, (slice_index, lane, pair) in enumerate(rounds):
        anchor = first + 1 + ROUND_SAMPLES * number
        sample, offset = divmod(anchor * SAMPLE_CYCLES + pair - slice_index, SAMPLE_CYCLES)
        for _ in range(ROUND_BEATS):
            words = [Word(junk & WORD_MASK, lines[-1].index), Word(junk >> 64, lines[-1].index)]
            scenario.beat(sample, dest_of(slice_index, lane, pair), junk, words=words, offset=offset)
    scenario.actions.setdefault(first, []).append(
        ACTION_PORT_TIMING | ((ROUND_SAMPLES * len(rounds) + 3) << 8))

    # Lines 6 to 8 for pair 15 of lane 0 of slice 0, which has no header at the start of
    # line 6 and seeks. With u the strobe that starts line 7, the line 6 header goes out in
    # cycle u - 5 and the line 7 header in u - 4, both written after the stream's visit in
    # the last sample of line 6. The line 8 header goes out in u + 1 and is written before
    # the line-start visit of line 7, while the line 6 header is recorded and the line 7
    # one pending. The stream must then start line 7 and line 8 at their headers.
    start = first + ROUND_SAMPLES * len(rounds) + 4
    lines += [scenario.add_line(start, 5, line_centres(470), angle=8.0, depth=35.0),
              scenario.add_line(start + 5, 10, line_centres(390), angle=-6.0, depth=25.0),
              scenario.add_line(start + 15, 30, line_centres(430), angle=3.0, depth=25.0)]
    stream = stream_index(0, 0, 15)
    dest = dest_of(*split_stream(stream))
    scenario.add_profile_groups(lines[6], [stream])
    scenario.add_profile_groups(lines[7], [stream])
    scenario.add_profile_groups(lines[8], [stream])
    queue = scenario.queues[stream]
    last = lines[7].start - 1
    # Each header beat holds the first two words of its group, and all of lines 6 and 7
    heads = []
    for line in lines[6:]:
        head = [word for word in queue if word.line == line.index][:2]
        if len(head) < 2:
            head.append(Word(PAD_WORD, line.index))
        heads.append(head)
    for head in heads:
        for word in head:
            if word in queue:
                queue.remove(word)
    if any(word.line in (lines[6].index, lines[7].index) for word in queue):
        raise ValueError("a group of lines 6 and 7 does not fit in its header beat")
    for word in queue:
        if word.line == lines[8].index:
            word.not_before = lines[7].start + 1
    for sample, offset, head in ((last, 20, heads[0]), (last, 21, heads[1]),
                                 (lines[7].start, 1, heads[2])):
        scenario.beat(sample, dest, head[0].value | (head[1].value << 64), words=head,
                      offset=offset)

    # The model lands these beats samples later than the bank writes, so the case gives no
    # checksum from the last sample of line 6 to the end of line 7. The testbench tracks the
    # stream there from the observed transfers. Line 8 is checked against the model.
    tracked = range(last, lines[8].start)
    scenario.unchecked.update(tracked)
    scenario.actions.setdefault(last, []).extend([
        ACTION_PORT_TIMING | ((len(tracked) + 2) << 8),
        ACTION_TRACK | (dest << 8) | (len(tracked) << 18)])

    # Lines 9 to 11 for pair 4 of lane 2 of slice 5, then lines 12 to 14 for pair 0 of lane 1
    # of slice 5, whose line-start visit is prepared in the slice's start cycle
    start = lines[8].start + lines[8].length
    stale_record_lines(scenario, lines, start, stream_index(5, 2, 4),
                       ((450, -5.0, 35.0), (410, 7.0, 25.0), (470, -2.0, 25.0)))
    start = lines[11].start + lines[11].length
    stale_record_lines(scenario, lines, start, stream_index(5, 1, 0),
                       ((430, 6.0, 35.0), (460, -7.0, 25.0), (400, 3.0, 25.0)))

    # Lines 15 to 17 for pair 15 of lane 1 of slice 0, the last pair of a sample, whose two
    # headers share a beat. The pending header lands in slot 1, so a jump that took slot 9
    # for it would read a word that the stream never wrote.
    start = lines[14].start + lines[14].length
    stale_record_lines(scenario, lines, start, stream_index(0, 1, 15),
                       ((440, 8.0, 25.0), (390, -4.0, 35.0), (410, -3.0, 25.0)),
                       shared_beat=True)

    # Lines 18 to 20 for pair 10 of lane 3 of slice 3, whose line 19 header lands after the
    # start cycle of line 19 and before the stream's line-start visit. Only the line 18 header
    # is held in the start cycle, so the record is told stale by its tag alone.
    start = lines[17].start + lines[17].length
    stale_record_lines(scenario, lines, start, stream_index(3, 3, 10),
                       ((420, 5.0, 35.0), (450, -6.0, 25.0), (400, 4.0, 25.0)),
                       late_pending=True)

    # Lines 21 to 23 for pair 12 of lane 2 of slice 6, which decodes line 20 and has no
    # group in line 22. Its line-start visit of line 22 passes over the stale line 21
    # record and waits at the line 23 header, which must then be the record.
    start = lines[20].start + lines[20].length
    empty_line_lines(scenario, lines, start, stream_index(6, 2, 12),
                     ((420, 5.0, 35.0), (450, -6.0, 25.0), (470, -2.0, 25.0)))

    # Lines 24 to 26 for pair 12 of lane 1 of slice 4, then lines 27 to 29 for pair 13 of
    # lane 2 of slice 6, so that the promoted tags of lines 25 and 28 take both low bits.
    # Each starts past the refill timing window of the lines before.
    start = lines[23].start + lines[23].length + 4
    promoted_record_lines(scenario, lines, start, stream_index(4, 1, 12),
                          ((420, 5.0, 35.0), (450, -6.0, 25.0), (400, 4.0, 25.0)))
    start = lines[26].start + lines[26].length + 4
    promoted_record_lines(scenario, lines, start, stream_index(6, 2, 13),
                          ((430, 4.0, 35.0), (460, -5.0, 25.0), (410, 3.0, 25.0)))

    # Lines 30 to 32 for pair 6 of lane 2 of slice 1. Pair 2 of the lane, whose index
    # differs in bit 2 only, holds no header then, so the jump past the stale line 30
    # record rests on the stream's own pending header.
    start = lines[29].start + lines[29].length + 4
    stale_record_lines(scenario, lines, start, stream_index(1, 2, 6),
                       ((440, -4.0, 35.0), (400, 6.0, 25.0), (460, -3.0, 25.0)))
    scenario.samples = lines[32].start + lines[32].length + 4
    return scenario


RUNS = {
    "workload": run_workload,
    "reset_core": lambda: run_reset("reset_core", RESET_CORE),
    "reset_apb": lambda: run_reset("reset_apb", RESET_APB),
    "reset_both": lambda: run_reset("reset_both", RESET_BOTH),
    "apb_core_reset": run_apb_core_reset,
    "full_stream": run_full_stream,
    "long_run": run_long_run,
    "underrun": run_underrun,
    "port_rate": run_port_rate,
    "registers": run_registers,
    "line_edges": run_line_edges,
    "record_clear": run_record_clear,
}


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def write_case(path, name, commands):
    with open(path, "w") as handle:
        handle.write(f"// Generated by model/gen_cases.py for run {name}; do not edit\n")
        for value in commands:
            handle.write(f"{value:044x}\n")


def density():
    """Encoder bits per sample over whole lines of 1,000 samples, headers and padding in."""
    for depth in (10.0, 20.0, 30.0, 40.0):
        scenario = Scenario("density", samples=0)
        line = scenario.add_line(0, 1000, line_centres(508), angle=10.0, depth=depth)
        scenario.add_profile_groups(line)
        print(f"start depth {depth:4.0f} mm: "
              f"{scenario.group_bits / scenario.group_samples:.2f} bits per sample")


def main():
    parser = argparse.ArgumentParser(description="Generate the testbench cases")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests",
                                                      "cases"))
    parser.add_argument("--density", action="store_true",
                        help="print the encoder's density on long lines instead")
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    arguments = parser.parse_args()
    if arguments.density:
        density()
        return 0
    failed = False
    for name in arguments.runs:
        scenario = RUNS[name]()
        result = scenario.play()
        write_case(os.path.join(arguments.out, f"{name}.hex"), name, result["commands"])
        bits = (f"{scenario.group_bits / scenario.group_samples:.2f}"
                if scenario.group_samples else "-")
        print(f"{name:16s} samples {scenario.samples:4d}  beats {result['beats']:5d}  "
              f"underrun visits {result['underruns']:6d}  unsent words {result['leftover']:5d}  "
              f"pending headers {result['pending']:3d}  bits per sample {bits}")
        for error in result["race_errors"][:10]:
            print(f"  race: {error}")
        failed |= bool(result["race_errors"])
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
