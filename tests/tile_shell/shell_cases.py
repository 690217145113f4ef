"""Cases for the tile's shell test, from the reference model.

usage: shell_cases.py FILE

Each line holds, in hex: radius_sq, clip_max, inv_scale, cosine, sine, the tile's input word and
its expected decisions, lane 0 lowest in both.
"""
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import cpr_model as model  # noqa: E402

RADIUS_MAX = 1023
IDENTITY = (511, 0)          # rotation that returns every coordinate unchanged
SCALE = 255                  # with coordinates of 4 d, the nearest point is d
RANDOM_CASES = 1500


def points_by_norm():
    """One D4 point with coordinates 0 to 31, in falling order, for every reachable norm."""
    found = {}
    for a in range(32):
        for b in range(a + 1):
            for c in range(b + 1):
                for d in range(c + 1):
                    if (a + b + c + d) % 2 == 0:
                        found.setdefault(a * a + b * b + c * c + d * d, (a, b, c, d))
    return found


def lane_points(point, rng):
    """A signed and shuffled copy of the point for each lane, so that the lanes differ."""
    result = []
    for _ in range(model.LANES):
        coordinates = [value if rng.random() < 0.5 else -value for value in point]
        rng.shuffle(coordinates)
        result.append(tuple(coordinates))
    return result


def d0_of(symbol, scale):
    return model.slicer_parity(*model.slicer_nearest(model.slicer_scale(symbol, scale)))


def case(symbols, cosine, sine, scale, radius_sq):
    clip_max = model.clip_max_of(radius_sq)
    word = 0
    decisions = 0
    for lane, symbol in enumerate(symbols):
        rotated = model.rotate(symbol, cosine, sine)
        decision = model.slice_symbol(rotated, scale, radius_sq, clip_max)
        word |= model.pack_symbol(symbol) << (32 * lane)
        packed = 0
        for value in decision:
            packed = (packed << 6) | (value & 0x3F)
        decisions |= packed << (24 * lane)
    return (f"{radius_sq:03x} {clip_max:x} {scale:02x} {cosine & 0x3FF:03x} {sine & 0x3FF:03x} "
            f"{word:0{8 * model.LANES}x} {decisions:0{6 * model.LANES}x}")


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__.strip())
    rng = random.Random(20)
    lines = []
    upper_half = 0

    # Shell boundary
    # Every reachable norm N at the radius just below it and at N itself, so that the point is clipped
    # in the first and kept in the second. A norm above 1023 meets the largest radius.
    for norm, point in sorted(points_by_norm().items()):
        symbols = [tuple(4 * value for value in lane) for lane in lane_points(point, rng)]
        for symbol in symbols:
            if sum(value * value for value in d0_of(model.rotate(symbol, *IDENTITY), SCALE)) != norm:
                sys.exit(f"the model does not give norm {norm} for {symbol}")
        radii = [norm - 1, norm] if norm <= RADIUS_MAX else [RADIUS_MAX]
        for radius_sq in radii:
            if 0 <= radius_sq <= RADIUS_MAX:
                lines.append(case(symbols, *IDENTITY, SCALE, radius_sq))
                upper_half += 512 <= norm <= RADIUS_MAX

    # Full-scale coordinates, whose parity step reaches 33
    for _ in range(200):
        symbols = [tuple(rng.choice((-128, -127, 127)) if rng.random() < 0.8 else rng.randint(-128, 127)
                         for _ in range(4)) for _ in range(model.LANES)]
        lines.append(case(symbols, *IDENTITY, rng.randint(224, 255), rng.randint(0, RADIUS_MAX)))

    # Random words, rotations, scales and radii
    for _ in range(RANDOM_CASES):
        symbols = [tuple(rng.randint(-128, 127) for _ in range(4)) for _ in range(model.LANES)]
        lines.append(case(symbols, rng.randint(-511, 511), rng.randint(-511, 511), rng.randint(0, 255),
                          rng.randint(0, RADIUS_MAX)))

    Path(sys.argv[1]).write_text("\n".join(lines) + "\n")
    print(f"{len(lines)} cases, {upper_half} at the shell with norms of 512 to {RADIUS_MAX}")


if __name__ == "__main__":
    main()
