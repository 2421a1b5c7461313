"""Reading and writing stimulus cases."""

from dataclasses import dataclass, field
from pathlib import Path

from .line import K27_7, K28_1, LinkStream, SYMBOL_NS


class StimulusError(ValueError):
    pass


@dataclass
class Word:
    lane: int
    index: int
    kind: str          # hit or marker
    value: int
    line: int = 0

    @property
    def length(self):
        return 4 if self.kind == "hit" else 5


@dataclass
class Flip:
    link: object       # lane number or "request"
    index: int
    mask: int
    line: int = 0


@dataclass
class Request:
    index: int
    event: int
    start: int
    length: int
    line: int = 0


@dataclass
class HostOp:
    time_ns: int
    kind: str          # credit, reg_write, reg_read, sys_clock
    address: int = 0
    value: int = 0
    line: int = 0


DOMAINS = ("sys40", "word80_left", "word80_right", "core80", "sram100", "tx125", "rx125")


@dataclass
class Release:
    """A host or request-link action offered as a domain leaves its next reset after time_ns,
    or as busy next falls (domain busy, requests only)."""
    time_ns: int
    domain: str
    kind: str          # credit, reg_read, reg_write, request, or requests (a count of them back to back)
    values: tuple = ()
    line: int = 0


@dataclass
class Link:
    phase_ps: int = 0
    enabled: bool = True
    silent_from_ns: int = 0     # line held low in [silent_from_ns, silent_to_ns)
    silent_to_ns: int = 0
    silent_until_ns: int = 0    # and from the start until then


@dataclass
class Stimulus:
    lanes: int = 24
    end_ns: int = 0
    xtal_ppm: float = 0.0
    phy_ppm: float = 0.0
    fe_start_ns: int = 0
    links: dict = field(default_factory=dict)
    words: list = field(default_factory=list)
    flips: list = field(default_factory=list)
    requests: list = field(default_factory=list)
    host: list = field(default_factory=list)
    board_resets: list = field(default_factory=list)   # (time_ns, length_ns)
    releases: list = field(default_factory=list)
    comments: list = field(default_factory=list)

    def link(self, name):
        return self.links.setdefault(name, Link())

    def symbol_start_ns(self, name, index):
        return self.fe_start_ns + index * SYMBOL_NS + self.link(name).phase_ps / 1000.0

    def streams(self):
        """Rebuild the symbol stream of every link from the records."""
        streams = {lane: LinkStream(f"lane {lane}") for lane in range(self.lanes)}
        streams["request"] = LinkStream("request")
        for word in self.words:
            stream = streams[word.lane]
            position = 0
            if word.kind == "marker":
                stream.place(word.index, K28_1, True, word, 0)
                position = 1
            for byte_index in range(4):
                byte = (word.value >> (24 - 8 * byte_index)) & 0xFF
                stream.place(word.index + position + byte_index, byte, False, word, position + byte_index)
        for request in self.requests:
            stream = streams["request"]
            stream.place(request.index, K27_7, True, request, 0)
            payload = (request.event << 48) | (request.start << 16) | request.length
            for byte_index in range(10):
                byte = (payload >> (72 - 8 * byte_index)) & 0xFF
                stream.place(request.index + 1 + byte_index, byte, False, request, 1 + byte_index)
        return streams

    def write(self, path, header=()):
        lines = [f"# {text}" for text in header]
        lines.append(f"config lanes {self.lanes}")
        lines.append(f"config end_ns {self.end_ns}")
        lines.append(f"config xtal_ppm {self.xtal_ppm:g}")
        lines.append(f"config phy_ppm {self.phy_ppm:g}")
        lines.append(f"config fe_start_ns {self.fe_start_ns}")
        for name in sorted(self.links, key=lambda item: (item == "request", item if item != "request" else 0)):
            link = self.links[name]
            label = "request" if name == "request" else f"lane {name}"
            lines.append(f"link {label} phase_ps {link.phase_ps}")
            if not link.enabled:
                lines.append(f"link {label} enabled 0")
            if link.silent_until_ns:
                lines.append(f"link {label} silent_until_ns {link.silent_until_ns}")
            if link.silent_to_ns > link.silent_from_ns:
                lines.append(f"link {label} silent_from_ns {link.silent_from_ns}")
                lines.append(f"link {label} silent_to_ns {link.silent_to_ns}")
        records = []
        for word in self.words:
            records.append((self.symbol_start_ns(word.lane, word.index), 1, f"word {word.lane} {word.index} {word.kind} 0x{word.value:08x}"))
        for flip in self.flips:
            records.append((self.symbol_start_ns(flip.link, flip.index), 2, f"flip {flip.link} {flip.index} 0x{flip.mask:03x}"))
        for request in self.requests:
            records.append((self.symbol_start_ns("request", request.index), 1,
                            f"request {request.index} {request.event} 0x{request.start:08x} {request.length}"))
        for op in self.host:
            if op.kind == "credit":
                text = f"credit {op.time_ns} {op.value}"
            elif op.kind == "reg_write":
                text = f"reg_write {op.time_ns} 0x{op.address:03x} {op.value}"
            elif op.kind == "reg_read":
                text = f"reg_read {op.time_ns} 0x{op.address:03x}"
            else:
                text = f"sys_clock {op.time_ns} {'on' if op.value else 'off'}"
            records.append((op.time_ns, 0, text))
        for time_ns, length_ns in self.board_resets:
            records.append((time_ns, 0, f"board_reset {time_ns} {length_ns}"))
        for release in self.releases:
            values = " ".join(str(value) for value in release.values)
            records.append((release.time_ns, 0, f"release {release.time_ns} {release.domain} {release.kind} {values}"))
        records.sort(key=lambda item: (item[0], item[1]))
        lines.extend(text for _, _, text in records)
        Path(path).write_text("\n".join(lines) + "\n")


def _integer(text, line):
    try:
        return int(text, 0)
    except ValueError:
        raise StimulusError(f"line {line}: '{text}' is not an integer") from None


def _hex(text, line):
    try:
        return int(text, 16)
    except ValueError:
        raise StimulusError(f"line {line}: '{text}' is not hexadecimal") from None


def _link_name(fields, line, lanes):
    if fields[0] == "request":
        return "request", fields[1:]
    if fields[0] == "lane" and len(fields) >= 2:
        lane = _integer(fields[1], line)
        if not 0 <= lane < lanes:
            raise StimulusError(f"line {line}: lane {lane} is outside the build")
        return lane, fields[2:]
    raise StimulusError(f"line {line}: unknown link '{' '.join(fields)}'")


def parse_stimulus(text):
    stimulus = Stimulus()
    seen_end = False
    for number, raw in enumerate(text.splitlines(), start=1):
        body, _, comment = raw.partition("#")
        if comment.strip() and not body.strip():
            stimulus.comments.append(comment.strip())
        fields = body.split()
        if not fields:
            continue
        keyword = fields[0]
        try:
            if keyword == "config":
                name, value = fields[1], fields[2]
                if len(fields) != 3:
                    raise StimulusError(f"line {number}: config takes one value")
                if name == "lanes":
                    stimulus.lanes = _integer(value, number)
                elif name == "end_ns":
                    stimulus.end_ns = _integer(value, number)
                    seen_end = True
                elif name == "xtal_ppm":
                    stimulus.xtal_ppm = float(value)
                elif name == "phy_ppm":
                    stimulus.phy_ppm = float(value)
                elif name == "fe_start_ns":
                    stimulus.fe_start_ns = _integer(value, number)
                else:
                    raise StimulusError(f"line {number}: unknown setting '{name}'")
            elif keyword == "link":
                name, rest = _link_name(fields[1:], number, stimulus.lanes)
                if len(rest) != 2:
                    raise StimulusError(f"line {number}: link takes a setting and a value")
                if rest[0] == "phase_ps":
                    phase = _integer(rest[1], number)
                    if not 0 <= phase <= 3124:
                        raise StimulusError(f"line {number}: phase {phase} ps is outside 0..3124")
                    stimulus.link(name).phase_ps = phase
                elif rest[0] == "enabled":
                    stimulus.link(name).enabled = _integer(rest[1], number) != 0
                elif rest[0] in ("silent_from_ns", "silent_to_ns", "silent_until_ns"):
                    setattr(stimulus.link(name), rest[0], _integer(rest[1], number))
                else:
                    raise StimulusError(f"line {number}: unknown link setting '{rest[0]}'")
            elif keyword == "word":
                if len(fields) != 5 or fields[3] not in ("hit", "marker"):
                    raise StimulusError(f"line {number}: malformed word record")
                lane = _integer(fields[1], number)
                if not 0 <= lane < stimulus.lanes:
                    raise StimulusError(f"line {number}: lane {lane} is outside the build")
                stimulus.words.append(Word(lane, _integer(fields[2], number), fields[3],
                                           _hex(fields[4], number) & 0xFFFFFFFF, number))
            elif keyword == "flip":
                if len(fields) != 4:
                    raise StimulusError(f"line {number}: malformed flip record")
                link = "request" if fields[1] == "request" else _integer(fields[1], number)
                mask = _hex(fields[3], number)
                if not 0 < mask < 1024:
                    raise StimulusError(f"line {number}: flip mask must be a non-zero 10-bit value")
                stimulus.flips.append(Flip(link, _integer(fields[2], number), mask, number))
            elif keyword == "request":
                if len(fields) != 5:
                    raise StimulusError(f"line {number}: malformed request record")
                values = [_integer(item, number) for item in fields[1:]]
                stimulus.requests.append(Request(values[0], values[1] & 0xFFFFFFFF,
                                                 values[2] & 0xFFFFFFFF, values[3] & 0xFFFF, number))
            elif keyword == "credit":
                stimulus.host.append(HostOp(_integer(fields[1], number), "credit",
                                            value=_integer(fields[2], number), line=number))
            elif keyword == "reg_write":
                stimulus.host.append(HostOp(_integer(fields[1], number), "reg_write",
                                            _integer(fields[2], number), _integer(fields[3], number) & 0xFFFFFFFF, number))
            elif keyword == "reg_read":
                stimulus.host.append(HostOp(_integer(fields[1], number), "reg_read",
                                            _integer(fields[2], number), line=number))
            elif keyword == "sys_clock":
                if fields[2] not in ("on", "off"):
                    raise StimulusError(f"line {number}: sys_clock takes on or off")
                stimulus.host.append(HostOp(_integer(fields[1], number), "sys_clock",
                                            value=1 if fields[2] == "on" else 0, line=number))
            elif keyword == "board_reset":
                if len(fields) != 3:
                    raise StimulusError(f"line {number}: board_reset takes a time and a length")
                stimulus.board_resets.append((_integer(fields[1], number), _integer(fields[2], number)))
            elif keyword == "release":
                arity = {"credit": 1, "reg_read": 1, "reg_write": 2, "request": 3, "requests": 4}
                if len(fields) < 4 or fields[2] not in DOMAINS + ("busy",) or fields[3] not in arity \
                        or len(fields) != 4 + arity[fields[3]] \
                        or fields[2] == "busy" and fields[3] not in ("request", "requests"):
                    raise StimulusError(f"line {number}: malformed release record")
                stimulus.releases.append(Release(_integer(fields[1], number), fields[2], fields[3],
                                                 tuple(_integer(item, number) for item in fields[4:]), number))
            else:
                raise StimulusError(f"line {number}: unknown record '{keyword}'")
        except IndexError:
            raise StimulusError(f"line {number}: too few fields") from None
    if not seen_end:
        raise StimulusError("no 'config end_ns' record")
    stimulus.host.sort(key=lambda op: (op.time_ns, op.line))
    stimulus.words.sort(key=lambda word: (word.lane, word.index))
    stimulus.requests.sort(key=lambda request: request.index)
    return stimulus


def load_stimulus(path):
    return parse_stimulus(Path(path).read_text())
