"""Stimulus and expected apod outputs for the 32-channel interp_slice testbench."""

import argparse
from pathlib import Path

import numpy as np

from model import beamformer
from model import law as law_model
from model.params import MAX_DELAY, MAX_SLOPE, NUM_CHANNELS, NUM_SAMPLES, NUM_SEGMENTS

# Period record layout, shared with tb_interp_slice.sv
FIELD_WE = 0
FIELD_ADDR = 1
FIELD_PARITY = 12
FIELD_CLEAR = 13
FIELD_CHECK = 15
FIELD_EARLY = 17
FIELD_VALID = 19
FIELD_SAMPLE = 21
FIELD_CHANNEL = 43
CHANNEL_BITS = 31
FIELD_WORD = FIELD_CHANNEL + 2 * NUM_CHANNELS * CHANNEL_BITS
STIM_BITS = FIELD_WORD + NUM_CHANNELS * 18
EXPECT_BITS = 2 + 2 * NUM_CHANNELS * 18

DECODE_DELAY = 20
SHOT_GAP = 16


def synthetic_law(rng, kinds):
    """Law whose channels follow the named delay shapes; every active weight is nonzero."""
    law = law_model.Law()
    step = 1 << 16
    for c, kind in enumerate(kinds):
        lengths = [255] * NUM_SEGMENTS
        slopes = [0] * NUM_SEGMENTS
        start = 0
        if kind == "zero":
            start = 0
        elif kind == "max":
            start = MAX_DELAY * step
        elif kind == "rise":
            lengths = [int(rng.integers(32, 400)), 800] + [200] * (NUM_SEGMENTS - 2)
            slopes = [0, MAX_SLOPE] + [0] * (NUM_SEGMENTS - 2)
        elif kind == "fall_late":
            start = MAX_DELAY * step
            lengths = [1248, 800] + [32] * (NUM_SEGMENTS - 2)
            slopes = [0, -MAX_SLOPE] + [0] * (NUM_SEGMENTS - 2)
        elif kind == "fall":
            start = MAX_DELAY * step
            slopes = [-MAX_SLOPE] * 4 + [0] * 4
        elif kind == "zigzag":
            start = int(rng.integers(0, 4000)) * step + int(rng.integers(0, step))
            lengths = [int(v) for v in rng.integers(32, 64, NUM_SEGMENTS)]
            slopes = [MAX_SLOPE if k % 2 == 0 else -MAX_SLOPE for k in range(NUM_SEGMENTS)]
        elif kind == "walk":
            start = int(rng.integers(0, MAX_DELAY + 1)) * step + int(rng.integers(0, step))
            lengths = [int(v) for v in rng.integers(32, 400, NUM_SEGMENTS)]
            slopes = [int(v) for v in rng.integers(-MAX_SLOPE, MAX_SLOPE + 1, NUM_SEGMENTS)]
        elif kind == "high":
            start = int(rng.integers(7400, 7600)) * step + int(rng.integers(0, step))
            slopes = [int(v) for v in rng.integers(-40000, 40000, NUM_SEGMENTS)]
        else:
            raise ValueError(kind)
        law.start[c] = start
        law.length_field[c] = np.array(lengths) - 1
        law.slope[c] = slopes
        law.join[c] = int(rng.choice([0, 0, int(rng.integers(0, NUM_SAMPLES))]))
        law.weight[c] = int(rng.choice([1, 65535, int(rng.integers(1, 65536))]))
    law.lead = law_model.lead_table(law)
    return law


def random_kinds(rng, pool):
    return [str(k) for k in rng.choice(pool, NUM_CHANNELS)]


def build_shots(rng):
    real0, _ = law_model.random_law(rng)
    real1, _ = law_model.random_law(rng)
    edges = ["zero", "max", "rise", "fall_late", "fall", "zigzag"]
    mixed = synthetic_law(rng, edges * 5 + ["zero", "max"])
    walks = synthetic_law(rng, random_kinds(rng, ["walk", "zigzag", "zero", "max", "rise", "fall"]))
    steep = synthetic_law(rng, random_kinds(rng, ["zigzag", "walk"]))
    high = synthetic_law(rng, ["high"] * NUM_CHANNELS)

    # Channel 0 alone reads the newest words and has weight 0, so that only an active channel of
    # weight 0 can read early when the line starts two periods before its lead
    silent = synthetic_law(rng, ["zero"] + ["max"] * (NUM_CHANNELS - 1))
    silent.join[0] = 0
    silent.weight[0] = 0

    shots = [
        dict(laws=(real0, mixed), mask=0xF, extra=(0, 0), invalid=0.0, lost={}),
        dict(laws=(walks, steep), mask=0xD, extra=(0, 0), invalid=0.05, lost={}),
        dict(laws=(real1, mixed), mask=0xF, extra=(2, 5), invalid=0.02, lost={2: 900}),
        dict(laws=(high, high), mask=0xF, extra=(0, 1), invalid=0.0, lost={}),
        dict(laws=(steep, walks), mask=0x7, extra=(1, 0), invalid=0.1, lost={0: 1500}),
        dict(laws=(mixed, real0), mask=0xF, extra=(0, 3), invalid=0.0, lost={}),
        dict(laws=(silent, silent), mask=0xF, extra=(2, 0), invalid=0.0, lost={}),
    ]
    for s, shot in enumerate(shots):
        shot["parity"] = (s + 1) & 1
        shot["lead"] = tuple(int(shot["laws"][b].lead[shot["mask"]]) + shot["extra"][b] for b in range(2))
    return shots


def record_words(rng, shot):
    """Decoded samples and valid bits as the decoder writes them for one shot."""
    y = rng.integers(-32768, 32768, (NUM_CHANNELS, NUM_SAMPLES))
    y[:, rng.random(NUM_SAMPLES) < 0.01] = rng.choice([-32768, 32767])
    valid = rng.random((NUM_CHANNELS, NUM_SAMPLES)) >= shot["invalid"]
    address = np.arange(NUM_SAMPLES)
    for chip in range(4):
        rows = slice(8 * chip, 8 * chip + 8)
        if not (shot["mask"] >> chip) & 1:
            valid[rows] = False
        if chip in shot["lost"]:
            valid[rows] &= address[None, :] < shot["lost"][chip]
    word = (shot["parity"] << 17) | (valid.astype(np.int64) << 16) | (y & 0xFFFF)
    return y, valid, word


def put(record, offset, width, value):
    return record | ((int(value) & ((1 << width) - 1)) << offset)


def illegal_shots(rng):
    """One shot whose beam 0 breaks the slope rule at sample 1000 of channel 5."""
    law = synthetic_law(rng, random_kinds(rng, ["walk", "zero", "max"]))
    return [dict(laws=(law, law), mask=0xF, extra=(0, 0), invalid=0.0, lost={}, parity=1,
                 lead=(int(law.lead[0xF]),) * 2, jump=(5, 1000))]


def generate(seed, out_dir, illegal=False):
    rng = np.random.default_rng(seed)
    shots = illegal_shots(rng) if illegal else build_shots(rng)

    # Fire periods: a line of one shot ends before the parity changes for the next
    fire = []
    next_fire = max(shots[0]["lead"]) + 30
    for shot in shots:
        fire.append(next_fire)
        next_fire += NUM_SAMPLES + max(shot["lead"]) + SHOT_GAP + 800
    periods = next_fire + 40

    stim = [0] * periods
    expect = [0] * periods
    parity_at = np.zeros(periods, dtype=np.int64)
    early_prev = [None, None]
    summary = []

    for s, shot in enumerate(shots):
        base = fire[s] + DECODE_DELAY
        y, valid, word = record_words(rng, shot)

        # Record writes
        for a in range(NUM_SAMPLES):
            p = base + a
            stim[p] = put(stim[p], FIELD_WE, 1, 1)
            stim[p] = put(stim[p], FIELD_ADDR, 11, a)
            for c in range(NUM_CHANNELS):
                stim[p] = put(stim[p], FIELD_WORD + 18 * c, 18, word[c, a])

        # Parity of the shot from before its first beam sample
        switch = base - max(shot["lead"]) - 6
        parity_at[switch:] = shot["parity"]

        y_model = np.where(valid, y, 0)
        lost = np.full(NUM_CHANNELS, NUM_SAMPLES)
        for b in range(2):
            law = shot["laws"][b]
            lead = shot["lead"][b]
            weighted, _, early = beamformer.beam_channels(y_model, lost, law, shot["mask"], lead)
            delays, _ = law_model.focus_delays(law)
            act = law_model.active(law, shot["mask"])
            weight = np.where(act, law.weight[:, None], 0)
            first = base - lead
            if first < 4:
                raise ValueError("first beam sample before the testbench starts")

            # Line clear, with the check of the previous line's early flag
            clear = first - 2
            stim[clear] = put(stim[clear], FIELD_CLEAR + b, 1, 1)
            if early_prev[b] is not None:
                stim[clear] = put(stim[clear], FIELD_CHECK + b, 1, 1)
                stim[clear] = put(stim[clear], FIELD_EARLY + b, 1, early_prev[b])
            early_prev[b] = int(early)

            for m in range(NUM_SAMPLES):
                p = first + m
                stim[p] = put(stim[p], FIELD_VALID + b, 1, 1)
                stim[p] = put(stim[p], FIELD_SAMPLE + 11 * b, 11, m)
                expect[p] = put(expect[p], b, 1, 1)
                for c in range(NUM_CHANNELS):
                    d = int(delays[c, m])
                    if b == 0 and shot.get("jump") == (c, m):
                        d = min(d + 20, MAX_DELAY) if d < MAX_DELAY - 20 else d - 20
                    value = (d // 10) | ((d % 10) << 10) | (int(weight[c, m]) << 14) | (int(act[c, m]) << 30)
                    stim[p] = put(stim[p], FIELD_CHANNEL + CHANNEL_BITS * (NUM_CHANNELS * b + c), CHANNEL_BITS, value)
                    expect[p] = put(expect[p], 2 + 18 * (NUM_CHANNELS * b + c), 18, weighted[c, m])
            summary.append(f"shot {s} beam {b}: parity {shot['parity']} mask {shot['mask']:#x} lead {lead} "
                           f"early {int(early)} first period {first}")

    # Final check of the last lines' early flags
    for b in range(2):
        stim[periods - 2] = put(stim[periods - 2], FIELD_CHECK + b, 1, 1)
        stim[periods - 2] = put(stim[periods - 2], FIELD_EARLY + b, 1, early_prev[b])

    # Fields of idle periods carry random values, which the slice must ignore
    noise = rng.integers(0, 1 << 62, periods)
    for p in range(periods):
        stim[p] = put(stim[p], FIELD_PARITY, 1, parity_at[p])
        for b in range(2):
            if not (stim[p] >> (FIELD_VALID + b)) & 1:
                stim[p] = put(stim[p], FIELD_SAMPLE + 11 * b, 11, int(noise[p]) >> (11 * b))

    out_dir.mkdir(parents=True, exist_ok=True)
    digits = (STIM_BITS + 3) // 4
    (out_dir / "slice_stim.hex").write_text("".join(f"{v:0{digits}x}\n" for v in stim))
    digits = (EXPECT_BITS + 3) // 4
    (out_dir / "slice_expect.hex").write_text("".join(f"{v:0{digits}x}\n" for v in expect))
    (out_dir / "slice_periods.txt").write_text(f"{periods}\n")
    (out_dir / "slice_case.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    print(f"{periods} sample periods")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--illegal-advance", action="store_true",
                        help="one shot whose delay steps by two samples once, for the advance assertion")
    args = parser.parse_args()
    generate(args.seed, args.out, args.illegal_advance)


if __name__ == "__main__":
    main()
