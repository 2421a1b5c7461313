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
    sent = []
    link_free = 0.0
    for answer in prediction.answers:
        if not answer.required:
            continue
        for fragment in answer.fragments:
            if len(sent) >= len(grants):
                return sent
            time_ns = max(link_free, answer.earliest_ns + 2_000, grants[len(sent)] + 1_000)
            link_free = time_ns + uplink_ns(fragment)
            words = list(fragment)
            words[3] = (words[3] & 0xFFFF0000) | (len(sent) & 0xFFFF)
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
            handle.write(f"{frame.pair} {frame.time_ns:.2f} {data.hex()} 1\n")

    with open(folder / "registers.txt", "w") as handle:
        for sequence, (op, read) in enumerate(prediction.host_replies):
            if op.kind == "reg_read":
                words = [sequence, read.status, (1 << 24) | (read.status << 16) | op.address, read.low & 0xFFFFFFFF]
            else:
                words = [sequence, read.status, (2 << 24) | (read.status << 16) | op.address, op.value]
            handle.write(f"{op.time_ns + 2_000} " + " ".join(f"{word:08x}" for word in words) + "\n")

    registers = Registers(stimulus.lanes, stimulus.host, settings)
    first_seen = {}
    for time_ns, event, _ in sent:
        first_seen.setdefault(event, time_ns)
    moments = []
    for answer in prediction.answers:
        moments.append((answer.arrival_ns, 1))
        moments.append((first_seen.get(answer.event, math.inf), -1))
    moments.sort()
    level = 0
    busy = 0
    with open(folder / "busy.txt", "w") as handle:
        for time_ns, change in moments:
            if time_ns == math.inf:
                break
            level += change
            wanted = 1 if level >= registers.value(REG_BUSY_QUEUE_LEVEL, time_ns) else 0
            if wanted != busy:
                busy = wanted
                handle.write(f"{time_ns + 100:.2f} {busy}\n")
    return folder
