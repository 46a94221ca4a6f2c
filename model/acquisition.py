#!/usr/bin/env python3
import argparse
import math
import sys
from multiprocessing import Pool
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases as gen  # noqa: E402
import mlsd_model as model  # noqa: E402

CONFIG_FRAMES = 10             # eight configuration beats a frame reach all 79 channels
LEAD = 48                      # symbols between packets on a channel
SLIP_TAIL = 32                 # payload symbols at the end that must be clean
RATE_NAMES = {0: "GFSK", 1: "pi/4-DQPSK", 2: "8DPSK"}


# PACKETS ON EVERY CHANNEL

class Recorder(model.Model):
    """Model that keeps the winner's tracker of every channel after each block."""

    def __init__(self, **options):
        super().__init__(strict=False, **options)
        self.after = {}               # (channel, block) -> (theta, omega) of the winner's tracker

    def run_block(self, channels, block, xi, xq):
        result = super().run_block(channels, block, xi, xq)
        for lane, channel in enumerate(channels):
            j = result["map"][lane, result["winner"][lane]]
            self.after[(channel, block)] = (int(result["theta"][lane, j]), int(result["omega"][lane, j]))
        return result


def header_length(rng, spec):
    low, _, high = spec.partition(":")
    return int(low) if not high else int(rng.integers(int(low), int(high) + 1))


def study_case(seed, sigma, frames, rates, header, payload, aligned=False):
    """Packets back to back on all 79 channels, each at a random carrier phase, with
    the rate and header length of its channel set in the first frames."""
    case = gen.Case(frames, seed, sigma)
    rng = case.rng
    end = 16 * (frames - 2)
    for channel in range(model.CHANNELS):
        rate = rates[channel % len(rates)]
        hlen = header_length(rng, header)
        frame, beat = divmod(channel, model.SLOT_BEATS)
        case.control[(frame, beat)] = gen.config_word(channel, 164, 0, rate, hlen=hlen)
        start = 16 * CONFIG_FRAMES + int(rng.integers(0, 16))
        while True:
            packet = gen.Packet(rng, start, hlen, rate, payload, 0.32, rng.uniform(0, 2), 0.0,
                                rng.uniform(-0.06, 0.06), 0)
            if aligned:
                packet.phase = -math.pi * packet.frequency * (2 * start + packet.timing)
            if start + packet.length + 16 > end:
                break
            case.packet(channel, packet)
            start += packet.length + LEAD + int(rng.integers(0, 16))
    case.finish()
    return case, case.lines()


def packet_records(case, engine, blocks):
    start_index = model.package_constant("INDEX_START", model.DEFAULT_INDEX_START)
    decided = {}
    for block in blocks:
        number = ((block.index - start_index + 0x8000) & 0xFFFF) - 0x8000
        for m, (kind, value) in enumerate(zip(block.kinds, block.symbols)):
            decided[(block.channel, 16 * number + m)] = (kind, value, block.flag)

    records = []
    for channel, packet in case.packets:
        kinds, values = packet.truth()
        header = packet.header
        wrong = []
        unchecked = 0
        for i, (kind, value) in enumerate(zip(kinds, values)):
            got = decided.get((channel, packet.start + i))
            if got is None or got[2] or got[0] != kind:
                unchecked += 1
            elif got[1] != int(value):
                wrong.append(i)
        last_header = packet.start + header - 1
        header_block = (last_header + 1) // 16 - 1
        final_block = (packet.start + packet.length) // 16 - 1
        records.append(dict(
            channel=channel, rate=packet.rate, header=header, length=packet.length, start=packet.start,
            phase=packet.phase, omega_true=packet.frequency * 1024,
            fest=max(-2048, min(2047, int(round(packet.frequency * 4096)))),
            header_wrong=[i for i in wrong if i < header],
            payload_wrong=[i - header for i in wrong if i >= header],
            unchecked=unchecked,
            header_tracker=engine.after.get((channel, header_block)),
            final_tracker=engine.after.get((channel, final_block))))
    return records


def run_seed(task):
    seed, snr, frames, rates, header, payload, trackers, aligned = task
    sigma = gen.AMPLITUDE / math.sqrt(2 * 10 ** (snr / 10))
    case, lines = study_case(seed, sigma, frames, rates, header, payload, aligned)
    engine = Recorder(trackers=trackers)
    blocks = engine.run(lines)
    records = packet_records(case, engine, blocks)
    for record in records:
        record.update(seed=seed, trackers=engine.trackers)
    return records, engine.undecided


# FIGURES

def slipping(record):
    """Payload still wrong in its last symbols: the trackers hold a false frequency."""
    return record["rate"] in (1, 2) and any(
        i >= record["length"] - record["header"] - SLIP_TAIL for i in record["payload_wrong"])


def spread(values, edges):
    cells = []
    for low, high in zip(edges, edges[1:]):
        label = "none" if (low, high) == (-1, 0) else "%d to %d" % (low, high - 1)
        cells.append("%s: %d" % (label, sum(low <= v < high for v in values)))
    return ", ".join(cells)


def report(records, undecided, out=sys.stdout):
    unchecked = sum(r["unchecked"] for r in records)
    out.write("%d packets, %d symbols unchecked, %d undecided selections\n"
              % (len(records), unchecked, undecided))

    # header acquisition
    last = [max(r["header_wrong"], default=-1) for r in records]
    out.write("headers: %d, %d with a wrong symbol, last wrong symbol %d\n"
              % (len(records), sum(v >= 0 for v in last), max(last)))
    out.write("  headers by last wrong symbol: %s\n" % spread(last, (-1, 0, 8, 16, 32, 64, 128, 4096)))
    for name, group in (("marker at the packet start", [r for r in records if r["start"] % 16 == 0]),
                        ("marker 1 to 15 symbols ahead", [r for r in records if r["start"] % 16])):
        values = [max(r["header_wrong"], default=-1) for r in group]
        out.write("  %s: %d headers, last wrong symbol %d, %d past 15, %d past 31\n"
                  % (name, len(group), max(values, default=-1), sum(v > 15 for v in values),
                     sum(v > 31 for v in values)))
    gfsk = [r for r in records if r["rate"] == 0]
    late = [[i for i in r["payload_wrong"] if i < r["length"] - r["header"] - 4] for r in gfsk]
    out.write("GFSK payloads: %d of %d packets with a wrong symbol after the header, last wrong packet "
              "symbol %d, last four symbols not counted\n"
              % (sum(1 for v in late if v), len(gfsk),
                 max((i + r["header"] for r, v in zip(gfsk, late) for i in v), default=-1)))

    # trackers at the end of the header
    offsets = [abs(r["header_tracker"][1] - r["omega_true"]) for r in records if r["header_tracker"]]
    out.write("winner's omega after the last header block less the true frequency, magnitude: %s\n"
              % spread(offsets, (0, 4, 8, 16, 32, 64, 1024)))

    # DPSK payloads
    for rate in (1, 2):
        group = [r for r in records if r["rate"] == rate]
        if not group:
            continue
        slips = [r for r in group if slipping(r)]
        settle = [max(r["payload_wrong"], default=-1) for r in group if not slipping(r)]
        out.write("%s: %d packets, %d wrong in their last %d symbols; the others have their last wrong "
                  "payload symbol at %d\n" % (RATE_NAMES[rate], len(group), len(slips), SLIP_TAIL, max(settle)))
        out.write("  packets by last wrong payload symbol: %s\n" % spread(settle, (-1, 0, 3, 8, 16, 24, 32, 4096)))
        out.write("  packets with payload symbol m wrong, m = 0 to 5: %s\n"
                  % ", ".join(str(sum(m in r["payload_wrong"] for r in group)) for m in range(6)))
        if slips:
            final = [r["final_tracker"][1] - r["omega_true"] for r in slips]
            out.write("  wrong at the end: winner's omega at the end less the true frequency %s, "
                      "payload symbols wrong %d to %d\n"
                      % (spread(final, (-128, -64, -32, -16, 0, 16, 32, 64, 128)),
                         min(len(r["payload_wrong"]) for r in slips), max(len(r["payload_wrong"]) for r in slips)))
        for r in slips[:3]:
            out.write("  seed %d channel %d start %d: omega %.1f, fest %d, winner's tracker (theta, omega) "
                      "%s after the last header block and %s at the end, %d payload symbols wrong, "
                      "last wrong header symbol %d\n"
                      % (r["seed"], r["channel"], r["start"], r["omega_true"], r["fest"], r["header_tracker"],
                         r["final_tracker"], len(r["payload_wrong"]), max(r["header_wrong"], default=-1)))


def main():
    parser = argparse.ArgumentParser(description="Acquisition of the carrier phase after a packet-start "
                                     "marker and settling of the DPSK payload, on packets at a random "
                                     "carrier phase on all channels.")
    parser.add_argument("--seeds", type=int, default=4, help="runs, from seed --first")
    parser.add_argument("--first", type=int, default=1000)
    parser.add_argument("--snr", type=float, default=35.0, help="per-sample SNR in dB")
    parser.add_argument("--frames", type=int, default=120)
    parser.add_argument("--rates", default="0,1,2", help="rates of the channels in turn")
    parser.add_argument("--header", default="126", help="header symbols, or LOW:HIGH drawn per channel")
    parser.add_argument("--payload", type=int, default=96, help="DPSK payload symbols")
    parser.add_argument("--trackers", type=int, nargs="*", default=[4, 8])
    parser.add_argument("--aligned", action="store_true",
                        help="carrier phase 0 at the packet start instead of a random one")
    parser.add_argument("--workers", type=int, default=3)
    args = parser.parse_args()

    rates = [int(r) for r in args.rates.split(",")]
    for trackers in args.trackers:
        tasks = [(seed, args.snr, args.frames, rates, args.header, args.payload, trackers, args.aligned)
                 for seed in range(args.first, args.first + args.seeds)]
        with Pool(args.workers) as pool:
            results = pool.map(run_seed, tasks)
        records = [r for result in results for r in result[0]]
        print("TRACKERS %d, %.1f dB, seeds %d to %d, %d frames, rates %s, header %s, payload %d"
              % (trackers, args.snr, args.first, args.first + args.seeds - 1, args.frames, args.rates,
                 args.header, args.payload))
        report(records, sum(result[1] for result in results))


if __name__ == "__main__":
    main()
