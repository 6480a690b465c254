# ============================================================================
# fdg_model.py
# Sample-level reference model of the delay generator
# ============================================================================

import os
import re

from fdg_codes import DELAY_MASK, LAST_START, decode_code, is_header_word, bits_at

CONFIG_FILE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "fdg_config.vh")


def configured_lanes(path=CONFIG_FILE):
    """Lane count from the RTL's FDG_LANES define."""
    with open(path) as handle:
        match = re.search(r"^\s*`define\s+FDG_LANES\s+(\d+)", handle.read(), re.MULTILINE)
    if match is None:
        raise ValueError(f"{path} defines no FDG_LANES")
    return int(match.group(1))


SLICES = 8
LANES = configured_lanes()
# The line tag follows the last centre, and never sits below bit 40
TAG_LSB = 10 * max(LANES, 4)
STREAMS = 16
SLOTS = 16
CHANNELS = 256
SAMPLE_LIMIT = 16383
SCALE_MAX = 65535

WAIT = "WAIT"
ACTIVE = "ACTIVE"
SEEK = "SEEK"

# ----------------------------------------------------------------------------
# Aperture
# ----------------------------------------------------------------------------


def aperture_scale(sample, fnum, depth_step):
    """A(n) with FNUM (4 fraction bits) and DEPTH_STEP (16 fraction bits)."""
    if sample == 0:
        return SCALE_MAX
    denominator = sample * depth_step
    if denominator == 0:
        return SCALE_MAX
    return min(SCALE_MAX, (fnum << 29) // denominator)


def channel_weight(channel, centre, scale, window):
    distance = abs(4 * channel - centre)
    product = distance * scale
    if product >= 1 << 18:
        return 0
    return window[(product >> 12) & 63]


def pair_channels(slice_index, pair):
    return 16 * slice_index + pair, CHANNELS - 1 - 16 * slice_index - pair


# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------

class Stream:
    """State of one stream as the visit rules define it."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.delay = 0
        self.steer = 0
        self.run = 0
        self.offset = 0
        self.rd_ptr = 0
        self.wr_ptr = 0
        self.hdr_valid = False
        self.hdr_slot = 0
        self.hdr_tag = 0
        self.pend_valid = False
        self.pend_slot = 0
        self.pend_tag = 0
        self.mode = WAIT
        self.slots = [0] * SLOTS

    def fill(self):
        return (self.wr_ptr - self.rd_ptr) & 31

    def free(self):
        return SLOTS - self.fill()

    def write_word(self, word):
        slot = self.wr_ptr & 15
        self.slots[slot] = word
        if is_header_word(word):
            # Each slot keeps the low bit of its header's tag
            tag = (word >> 5) & 1
            if not self.hdr_valid:
                self.hdr_valid = True
                self.hdr_slot = slot
                self.hdr_tag = tag
            elif not self.pend_valid:
                self.pend_valid = True
                self.pend_slot = slot
                self.pend_tag = tag
            else:
                # A third header drops the oldest, whose line has ended
                self.hdr_slot = self.pend_slot
                self.hdr_tag = self.pend_tag
                self.pend_slot = slot
                self.pend_tag = tag
        self.wr_ptr = (self.wr_ptr + 1) & 31

    def _clear_record(self, skip=False):
        """The pending header, if any, becomes the record. A skip clears both, unless
        it finds the next line's header, which then becomes the record."""
        self.hdr_valid = self.pend_valid and not skip
        self.hdr_slot = self.pend_slot
        self.hdr_tag = self.pend_tag
        self.pend_valid = False

    def write_beat(self, words):
        """Write a beat, or drop it when fewer than two slots are free."""
        if self.free() < 2:
            return False
        for word in words:
            self.write_word(word)
        return True

    def _advance(self, count=1):
        self.rd_ptr = (self.rd_ptr + count) & 31
        self.offset = 0

    def visit(self, line_start, tag):
        """One visit. Returns a record of what happened."""
        event = {"kind": None, "freed": 0, "header": False}
        start_rd = self.rd_ptr
        if line_start or self.mode == SEEK:
            if self.hdr_valid:
                # At a line start a record with a pending header behind it and a tag
                # whose low bit is not the line's belongs to the line before and is
                # passed over for the pending header
                skip = line_start and self.pend_valid and self.hdr_tag != tag & 1
                target = self.pend_slot if skip else self.hdr_slot
                self.rd_ptr = (self.rd_ptr + ((target - self.rd_ptr) & 15)) & 31
                self.offset = 0
                self.mode = ACTIVE
                self.run = 0
                event["kind"] = "jump"
                self._read(tag, event, skip)
            else:
                self.rd_ptr = self.wr_ptr
                self.offset = 0
                self.mode = SEEK
                self.run = 0
                event["kind"] = "seek"
                event["underrun"] = True
        elif self.mode == WAIT:
            event["kind"] = "wait"
        elif self.run > 0:
            self.run -= 1
            event["kind"] = "run"
        elif self.fill() == 0:
            event["kind"] = "underrun"
            event["underrun"] = True
        else:
            event["kind"] = "read"
            self._read(tag, event)
        event["freed"] = (self.rd_ptr - start_rd) & 31
        return event

    def _read(self, tag, event, skip=False):
        word = self.slots[self.rd_ptr & 15]
        kind, value, length = decode_code(word, self.offset)
        event["code"] = kind
        word_ends = False
        if kind == "delta":
            self.delay = (self.delay + value) & DELAY_MASK
        elif kind == "run":
            self.run = value
        elif kind == "header":
            event["header"] = True
            header_tag, delay, steer = value
            if header_tag == tag:
                self.delay = delay
                self.steer = steer
                self._clear_record(skip)
                self.run = 0
            elif header_tag == (tag + 1) & 3:
                if skip:
                    self._clear_record()
                self.mode = WAIT
                return
            else:
                self._clear_record(skip)
                self.mode = SEEK
                self._advance()
                return
        elif kind == "end_of_line":
            self.mode = WAIT
            word_ends = True
        else:
            # Only met at bit 0, where it counts as a delta of 0
            word_ends = True
        self.offset += length
        if not word_ends and self.offset <= LAST_START:
            word_ends = bits_at(word, self.offset, 6) == 0x3F
        if word_ends or self.offset > LAST_START:
            self._advance()

    def outputs(self):
        return self.delay, (self.delay + self.steer) & DELAY_MASK

    def state(self):
        """Fields that decide later visits; a slot without its valid bit is left out."""
        fields = dict(vars(self))
        if not self.hdr_valid:
            fields["hdr_slot"] = None
            fields["hdr_tag"] = None
        if not self.pend_valid:
            fields["pend_slot"] = None
            fields["pend_tag"] = None
        return fields


# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------

def stream_index(slice_index, lane, stream):
    return (slice_index * LANES + lane) * STREAMS + stream


def split_dest(dest):
    return (dest >> 7) & 7, (dest >> 4) & 7, dest & 15


class Block:
    """Eight slices at sample level, with the line sequencer and registers."""

    def __init__(self):
        self.streams = [Stream() for _ in range(SLICES * LANES * STREAMS)]
        self.fnum = 0
        self.depth_step = 0
        self.window = [0] * 64
        self.reset_core()

    def reset_core(self):
        for stream in self.streams:
            stream.reset()
        self.fnum = 0
        self.depth_step = 0
        self.window = [0] * 64
        self.line_known = False
        self.sample = 0
        self.tag = 0
        self.centres = [0] * LANES
        self.pending_line = None
        self.next_scale = SCALE_MAX

    def line_transfer(self, params):
        self.pending_line = params

    def write_register(self, address, value):
        if address == 0x008:
            self.fnum = value & 0xFF
        elif address == 0x00C:
            self.depth_step = value & 0xFFFF
        elif 0x100 <= address <= 0x1FC and address % 4 == 0:
            self.window[(address - 0x100) // 4] = value & 0xFFF

    def beat(self, dest, data):
        slice_index, lane, stream = split_dest(dest)
        if lane >= LANES:
            return None
        words = [data & ((1 << 64) - 1), data >> 64]
        return self.streams[stream_index(slice_index, lane, stream)].write_beat(words)

    def strobe(self):
        """One sample: visits of every stream. Returns outputs and events."""
        line_start = self.pending_line is not None
        if line_start:
            params = self.pending_line
            self.pending_line = None
            self.centres = [(params >> (10 * lane)) & 0x3FF for lane in range(LANES)]
            self.tag = (params >> TAG_LSB) & 3
            self.sample = 0
            self.line_known = True
            scale = SCALE_MAX
        else:
            if self.line_known:
                self.sample = min(self.sample + 1, SAMPLE_LIMIT)
            scale = self.next_scale
        self.next_scale = aperture_scale(min(self.sample + 1, SAMPLE_LIMIT), self.fnum,
                                         self.depth_step)

        outputs = []
        events = []
        for slice_index in range(SLICES):
            for pair in range(STREAMS):
                words = []
                for lane in range(LANES):
                    stream = self.streams[stream_index(slice_index, lane, pair)]
                    event = stream.visit(line_start, self.tag)
                    event["index"] = stream_index(slice_index, lane, pair)
                    events.append(event)
                    primary, mirror = stream.outputs()
                    channel, mirror_channel = pair_channels(slice_index, pair)
                    centre = self.centres[lane]
                    words.append((primary, channel_weight(channel, centre, scale, self.window)))
                    words.append((mirror, channel_weight(mirror_channel, centre, scale,
                                                         self.window)))
                outputs.append(words)
        return {"line_start": line_start, "scale": scale, "outputs": outputs, "events": events,
                "weights_known": self.line_known}


# ----------------------------------------------------------------------------
# Sample checksum
# ----------------------------------------------------------------------------

def sample_checksum(outputs, with_weights):
    """FNV-1a over the delays, and the weights when they are checked."""
    value = 0x811C9DC5
    for words in outputs:
        for delay, weight in words:
            value = ((value ^ delay) * 0x01000193) & 0xFFFFFFFF
            if with_weights:
                value = ((value ^ weight) * 0x01000193) & 0xFFFFFFFF
    return value
