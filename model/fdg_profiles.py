# ============================================================================
# fdg_profiles.py
# Dynamic receive focusing delays for test lines
# ============================================================================

import math

from fdg_codes import DELAY_MASK

PITCH_MM = 0.3
SOUND_MM_PER_US = 1.54
SAMPLE_RATE_MHZ = 40.0
CHANNELS = 256

# One sample of depth is half the distance that sound travels in a sample.
SAMPLE_PATH_MM = SOUND_MM_PER_US / SAMPLE_RATE_MHZ
DEPTH_PER_SAMPLE_MM = SAMPLE_PATH_MM / 2


def channel_position(channel):
    return (channel - (CHANNELS - 1) / 2) * PITCH_MM


def receive_path(channel, origin_mm, angle_rad, depth_mm):
    """Echo path from the focal point back to the channel, less the depth."""
    focus_x = origin_mm + depth_mm * math.sin(angle_rad)
    focus_z = depth_mm * math.cos(angle_rad)
    return math.hypot(focus_x - channel_position(channel), focus_z) - depth_mm


def delay_units(path_mm, base):
    return (base + round(8 * path_mm / SAMPLE_PATH_MM)) & DELAY_MASK


def focusing_profile(channel, mirror_channel, centre_quarter, angle_deg, start_depth_mm,
                     samples, base=256):
    """Primary delays of one stream over a line and its steering offset."""
    origin_mm = (centre_quarter / 4 - (CHANNELS - 1) / 2) * PITCH_MM
    angle = math.radians(angle_deg)
    primary = []
    difference = 0
    for sample in range(samples):
        depth = start_depth_mm + sample * DEPTH_PER_SAMPLE_MM
        primary_path = receive_path(channel, origin_mm, angle, depth)
        mirror_path = receive_path(mirror_channel, origin_mm, angle, depth)
        primary.append(delay_units(primary_path, base))
        difference += 8 * (mirror_path - primary_path) / SAMPLE_PATH_MM
    steer = round(difference / samples)
    steer = max(-4096, min(4095, steer)) & DELAY_MASK
    return primary, steer
