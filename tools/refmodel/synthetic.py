"""A capture folder written from a prediction, as an ideal board would produce it.

The checker's own tests use it, and a doctored copy shows that each kind of
fault is caught.
"""

import math
from pathlib import Path

from .model import REG_BUSY_QUEUE_LEVEL, Registers, uplink_ns


def datagram_schedule(stimulus, prediction):
    """Every required datagram with a send time, in queue order."""
    grants = []
    for op in stimulus.host:
        if op.kind == "credit":
            grants.extend([op.time_ns] * op.value)
    grants.sort()
    core = [reset for reset in prediction.resets if reset.core]
    later_grants = []
    if core:
        # Credits and sequence numbers start again after a core80 reset
        later_grants = [when for when in grants if when > core[0].sent_ns]
        grants = [when for when in grants if when <= core[0].sent_ns]
        for release in stimulus.releases:
            if release.kind == "credit":
                later_grants += [core[0].end_late] * release.values[0]
        later_grants.sort()
    sent = []
    used = 0
    link_free = 0.0
    for answer in prediction.answers:
        if answer.after_core and grants is not later_grants:
            grants, used = later_grants, 0
        if not answer.required:
            continue
        for fragment in answer.fragments:
            if used >= len(grants):
                return sent
            time_ns = max(link_free, answer.earliest_ns + 2_000, grants[used] + 1_000)
            link_free = time_ns + uplink_ns(fragment)
            words = list(fragment)
            words[3] = (words[3] & 0xFFFF0000) | (used & 0xFFFF)
            used += 1
            sent.append((time_ns, answer.event, words))
    return sent


def write_capture(stimulus, prediction, folder, settings):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)

    sent = datagram_schedule(stimulus, prediction)
    with open(folder / "events.txt", "w") as handle:
        for time_ns, _, words in sent:
            handle.write(f"{time_ns:.2f} " + " ".join(f"{word:08x}" for word in words) + "\n")

    # Frames due while the system clock is lost are never sent, and the first one after
    # it carries the flags of the return
    loss = prediction.loss
    resumed = False
    with open(folder / "primitives.txt", "w") as handle:
        for slot, frame in sorted(prediction.frames.items(), key=lambda item: item[1].time_ns):
            if frame.time_ns > stimulus.end_ns:
                continue
            data = frame.data
            if loss and loss.off_ns - 2_000 <= frame.time_ns <= loss.on_ns:
                continue
            if loss and frame.time_ns > loss.on_ns and not resumed:
                resumed = True
                data = data[:47] + bytes([data[47] | prediction.resume[1]])
            start_ns = frame.time_ns if frame.delayed_ns is None else frame.delayed_ns
            handle.write(f"{frame.pair} {start_ns:.2f} {data.hex()} 1\n")

    with open(folder / "registers.txt", "w") as handle:
        for op, read in prediction.host_replies:
            sequence = read.sequence
            if read.reply == "lost":
                continue
            if op.kind == "reg_read":
                words = [sequence, read.status, (1 << 24) | (read.status << 16) | op.address, read.low & 0xFFFFFFFF]
            else:
                words = [sequence, read.status, (2 << 24) | (read.status << 16) | op.address, op.value]
            handle.write(f"{op.time_ns + 2_000} " + " ".join(f"{word:08x}" for word in words) + "\n")

    domains = ("sys40", "word80_left", "word80_right", "core80", "sram100", "tx125", "rx125")
    with open(folder / "resets.txt", "w") as handle:
        edges = [(0.0, domain, 1) for domain in domains] + [(1_000.0, domain, 0) for domain in domains]
        for reset in prediction.resets:
            involved = {reset.domain} | ({"core80"} if reset.domain == "sram100" else set())
            involved |= {f"word80_{side}" for side in reset.sides()}
            for domain in involved:
                edges += [(reset.land_late, domain, 1), (reset.land_late + 500.0, domain, 0)]
        if loss:
            for domain in ("sys40", "word80_left", "word80_right"):
                edges += [(loss.off_ns + 150.0, domain, 1), (loss.on_ns + 4_500.0, domain, 0)]
        for reset_ns, end_ns in prediction.board_resets:
            edges += [(reset_ns, domain, 1) for domain in domains] + [(end_ns + 4_000.0, domain, 0) for domain in domains]
        for time_ns, domain, level in sorted(edges, key=lambda edge: edge[0]):
            handle.write(f"{time_ns:.0f} {domain} {level}\n")

    registers = Registers(stimulus.lanes, stimulus.host, settings)
    busy_changes = []
    first_seen = {}
    for time_ns, event, _ in sent:
        first_seen.setdefault(event, time_ns)
    moments = []
    for answer in prediction.answers:
        moments.append((answer.arrival_ns, 1, 0))
        moments.append((first_seen.get(answer.event, math.inf), -1, 0))
    # Busy held from power-up, and from each core80 reset, until the store starts
    for wait in prediction.store_waits:
        moments.append((min(wait.from_ns, wait.earliest_ns), 0, 1))
        moments.append((wait.earliest_ns + 100, 0, -1))
    moments.sort()
    level = 0
    waiting = 0
    busy = 0
    with open(folder / "busy.txt", "w") as handle:
        for time_ns, change, wait_change in moments:
            if time_ns == math.inf:
                break
            level += change
            waiting += wait_change
            wanted = 1 if waiting or level >= registers.value(REG_BUSY_QUEUE_LEVEL, time_ns) else 0
            if wanted != busy:
                busy = wanted
                busy_changes.append((time_ns + 100, busy))
                handle.write(f"{time_ns + 100:.2f} {busy}\n")

    # Lamps: board time set, busy, a lane dead, a clock loss seen since the last clear
    enabled = registers.value(0x100, prediction.settle_ns)
    dead = any(not stimulus.link(lane).enabled or not enabled >> lane & 1 for lane in range(stimulus.lanes))
    clears = [op.time_ns + 1_000 for op in stimulus.host if op.kind == "reg_write" and op.address == 0x00C
              and op.value & 2 and loss and op.time_ns > loss.off_ns]

    def lamps_at(time_ns):
        busy_now = 0
        for when, level in busy_changes:
            if when <= time_ns:
                busy_now = level
        seen = bool(loss) and time_ns >= loss.off_ns + 150 and not any(when <= time_ns for when in clears)
        return (int(time_ns >= prediction.load_ns) | busy_now << 1
                | int(dead or time_ns < prediction.settle_ns) << 2 | int(seen) << 3)

    moments = sorted({0.0, prediction.load_ns, prediction.settle_ns} | {when for when, _ in busy_changes}
                     | set(clears) | ({loss.off_ns + 150} if loss else set()))
    with open(folder / "leds.txt", "w") as handle:
        shown = None
        for time_ns in moments:
            if lamps_at(time_ns) != shown:
                shown = lamps_at(time_ns)
                handle.write(f"{time_ns:.0f} {shown:x}\n")
    return folder
