import math

# GEOMETRY
LAYERS = (1, 2, 3, 4)
R_KR = {1: 736, 2: 1144, 3: 1624, 4: 2192}
KR_CM = 1.0 / 32.0
KZ_CM = 1.0 / 16.0
SLICE_WIDTH = 2.0 * math.pi / 12.0
PHI_BITS = 14
PHI_RANGE = 1 << PHI_BITS
KPHI = SLICE_WIDTH / PHI_RANGE
KRHO = KPHI / 32.0
B_FIELD = 3.8
CURVATURE_PER_QOVERPT = 0.29979 * B_FIELD / 100.0  # cm^-1 per (e/GeV)

N_LANES_IN = 24
N_LANES_OUT = 8
LANES_PER_LAYER = 6
SLOTS = 4
STUBS_PER_LAYER = LANES_PER_LAYER * SLOTS
N_SEED = 12
N_PROJ = 6
N_REGIONS = 8
N_MATCH = 16
N_CAND = 12

SEED_BIN_WIDTH = 1366
SEED_OUTER_MARGIN = 1366
SEED_OUTER_MARGIN_SET1 = 1771
REGION_WIDTH = 2048
REGION_MARGIN = 256

# Largest window phi half-width that keeps every passing stub in the match stub memory: the
# region margin less the largest radius correction, |roff| x 32 / 8 with the stagger of 22 kr in
# layer 3 and 26 kr in layer 4.
WINDOW_PHI_MAX = {3: 168, 4: 152}

# SCHEDULE LIMITS
WINDOW_TICKS = 40
ROUTER_TICKS = 25
MAX_PAIRS = 40
MAX_TRACKLETS = 40
PROJ_SLOTS = 4
RESULT_SLOTS = 16
RANK_TAKE = 40
RANK_LIST = 16
PAGES = 8
PAGE_WORDS = 64
PROJ_PAGES = 4
RESULT_PAGES = 4

# EVENT CLOCK
ORBIT_BX = 3564
BX_PER_EVENT = 20

# REGISTER DEFAULTS
DEFAULT_REGISTERS = {
    "CONTROL": 0x0000,
    "RINV_MAX": 6340,
    "TANL_MAX": 4095,
    "Z0_MAX": 240,
    "LANE_EN_LO": 0xFFFF,
    "LANE_EN_HI": 0x00FF,
    "PHASE_OFFSET": 5,
    "HOLDOFF": 4000,
    "SCRUB_INTERVAL": 64,
}

# RINV_MAX_SET1 (0x0B) stays out of DEFAULT_REGISTERS, which every case.json lists,
# so that the set 0 cases do not change.
RINV_MAX_SET1 = 8191


def seed_bin_edge(k):
    return PHI_RANGE if k >= N_SEED else SEED_BIN_WIDTH * k


def seed_outer_margin(window_set):
    return SEED_OUTER_MARGIN_SET1 if window_set else SEED_OUTER_MARGIN


def rinv_max(registers, window_set):
    if window_set:
        return registers.get("RINV_MAX_SET1", RINV_MAX_SET1)
    return registers["RINV_MAX"]


def match_engine_id(layer, region):
    return 8 * (layer - 3) + region


# PROJECTION STORES
# Units wired to each match engine, from the geometric reach at RINV_MAX 8191.
ENGINE_UNITS = (
    (0, 1, 2), (0, 1, 2), (0, 1, 2, 3), (0, 1, 2, 3, 4),
    (1, 2, 3, 4, 5), (2, 3, 4, 5), (3, 4, 5), (3, 4, 5),
    (0, 1, 2), (0, 1, 2, 3), (0, 1, 2, 3, 4), (0, 1, 2, 3, 4, 5),
    (0, 1, 2, 3, 4, 5), (1, 2, 3, 4, 5), (2, 3, 4, 5), (3, 4, 5),
)
