import dataclasses

import pytest

from extender_model import constants as C
from extender_model.generator import EventGenerator
from extender_model.model import Config, run_event
from extender_model.windows import default_windows

# A lost lane is refused by the router whatever the cause, so the image's output
# for a disabled, stopped or reset lane is the model's output with that lane
# refused. These tests pin down that the model gives one answer for all causes.

SIDE = C.N_LANES_IN // 2
WINDOWS = default_windows()


def config(lane_enable=(1 << C.N_LANES_IN) - 1):
    result = Config(window={3: WINDOWS[3], 4: WINDOWS[4]})
    result.registers["LANE_EN_LO"] = lane_enable & 0xFFFF
    result.registers["LANE_EN_HI"] = lane_enable >> 16
    return result


def events(count=3):
    return EventGenerator(seed=11, pileup_mean=12.0).events(count)


def silenced(frames, lanes):
    """The frames with the given lanes carrying a line code violation, as a stopped lane."""
    return [dataclasses.replace(frame, flags=1) if frame.lane in lanes else frame for frame in frames]


def outputs(generated, config, lanes=()):
    return [run_event(n, event.bx, silenced(event.frames, lanes), config) for n, event in
            enumerate(generated)]


@pytest.mark.parametrize("lane", [0, 13])
def test_disabled_lane_equals_stopped_lane(lane):
    generated = events()
    disabled = outputs(generated, config(((1 << C.N_LANES_IN) - 1) & ~(1 << lane)))
    stopped = outputs(generated, config(), lanes=(lane,))
    full = outputs(generated, config())
    for a, b, c in zip(disabled, stopped, full):
        assert a.out_frames == b.out_frames
        assert a.usable == b.usable
        assert not a.usable[lane] and c.usable[lane]
        assert a.counters["lane_errors"] == c.counters["lane_errors"] + 1
    # the lane carries stubs in these events, so losing it changes the routed stubs
    assert any(a.router_writes != c.router_writes for a, c in zip(disabled, full))


@pytest.mark.parametrize("side", [range(0, SIDE), range(SIDE, C.N_LANES_IN)])
def test_side_reset_refuses_its_twelve_lanes(side):
    generated = events()
    reset = outputs(generated, config(), lanes=tuple(side))
    for result in reset:
        assert result.valid
        assert all(not result.usable[lane] for lane in side)
        assert all(result.usable[lane] for lane in range(C.N_LANES_IN) if lane not in side)
        assert len(result.out_frames) == 8
