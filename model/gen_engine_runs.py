"""Per-engine expected results for the engine bench, from the reference model."""
import sys, pathlib, argparse
import numpy as np
REPO = pathlib.Path.cwd()
sys.path.insert(0, str(REPO / "model"))
import crd_model as m

def read_hex(path):
    rows = []
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        rows.append(int(line, 16))
    return rows

def snapshots_of(name):
    beats = read_hex(REPO / "tests/cases" / f"{name}.snap.hex")
    meta = read_hex(REPO / "tests/cases" / f"{name}.meta.hex")
    frames, cap = meta[0], meta[1]
    assert len(beats) == 45 * frames
    return [m.Snapshot.from_beats(beats[45*f:45*(f+1)]) for f in range(frames)], cap, meta[2:]

def random_snapshot(rng):
    llr = rng.integers(-64, 64, m.FRAME_BITS)
    # bias toward the extremes and the -64 code
    pick = rng.random(m.FRAME_BITS)
    llr[pick < 0.05] = -64
    llr[(pick >= 0.05) & (pick < 0.1)] = 63
    llr[(pick >= 0.1) & (pick < 0.15)] = -63
    records = []
    for layer in range(4):
        r = m.Records.zeros()
        r.min1[:] = rng.integers(0, 64, 64)
        r.min2[:] = rng.integers(0, 64, 64)
        r.min1[rng.random(64) < 0.2] = 63
        r.min2[rng.random(64) < 0.3] = 63
        r.index[:] = rng.integers(0, 32, 64)
        r.parity[:] = rng.integers(0, 2, 64)
        r.sign[:] = rng.integers(0, 2, (64, 20))
        records.append(r)
    spare = rng.integers(0, 16, (4, 64))
    syndrome = rng.integers(0, 2, 256).astype(np.uint8)
    return m.Snapshot(syndrome, llr, records, spare)

def engine_run(snapshot, cap, pattern):
    ranked = m.rank(snapshot.syndrome[None], snapshot.llr[None].astype(np.int64))[0]
    llr = m.flip(snapshot.llr.astype(np.int64), ranked, pattern)[None]
    records = [m.Records(*(getattr(r, n)[None] for n in ("min1", "min2", "index", "parity", "sign")))
               for r in snapshot.records]
    run = m.run_engines(llr, records, cap)
    stop = int(run.stop_pass[0]); conv = int(run.converged_pass[0])
    aligned = run.bits[0][m.ALIGN[stop % 4]]
    words = [sum(int(aligned[j, c]) << c for c in range(64)) for j in range(20)]
    return ranked, stop, conv, words

def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("out")
    ap.add_argument("--set", action="append", default=[])
    ap.add_argument("--random", type=int, default=0)
    ap.add_argument("--cap", type=int, default=4)
    ap.add_argument("--patterns", default="all")
    ap.add_argument("--seed", type=int, default=1)
    a = ap.parse_args()
    rng = np.random.default_rng(a.seed)
    jobs = []
    for name in a.set:
        snaps, cap, meta = snapshots_of(name)
        for f, s in enumerate(snaps):
            if a.patterns == "all":
                pats = range(8)
            elif a.patterns == "winner":
                pats = [meta[f] & 7]
            else:
                pats = [int(rng.integers(0, 8))]
            for p in pats:
                jobs.append((s, cap, p))
    for k in range(a.random):
        jobs.append((random_snapshot(rng), a.cap, int(rng.integers(0, 8))))
    lines = []
    summary = {}
    for s, cap, p in jobs:
        ranked, stop, conv, words = engine_run(s, cap, p)
        header = p | (4 * cap + 1) << 4 | int(ranked[0]) << 16 | int(ranked[1]) << 32 | int(ranked[2]) << 48
        header |= stop << 64 | (conv >= 0) << 72
        lines.append(header)
        lines += s.beats()
        lines += words
        key = conv if conv >= 0 else "none"
        summary[key] = summary.get(key, 0) + 1
    with open(a.out, "w") as f:
        f.write(f"// {len(jobs)} runs\n")
        f.write(f"{len(jobs):0112x}\n")
        for v in lines:
            f.write(f"{v:0112x}\n")
    print(a.out, len(jobs), "runs; converged pass histogram:", dict(sorted(summary.items(), key=str)))

main()
