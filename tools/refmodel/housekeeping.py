"""Flash and I2C registers, predicted from the register operations of a case.

The board runs one flash transfer and one I2C operation at a time, each
started by a register write. We replay the writes in order against models of
the testbench's flash and I2C device, and keep for every transfer the span in
which it can end: its start is known to within ``host_delay_ns`` and its length
to within a small pipeline slack. A read of a busy bit, a flag or a status
byte inside that span has those bits masked. A write that could meet a running
transfer, or a window read that could meet one that fills the window, is order
free in the interface, so the case raises ``Unsupported`` rather than guess.
"""

import math
from dataclasses import dataclass, field

FLASH_DATA = 0xC00
FLASH_CONTROL = 0xD00
FLASH_ADDRESS = 0xD04
I2C_CONTROL = 0xD80
I2C_DATA = 0xD84
AREA_START = 0xC00
AREA_END = 0xE00

STATUS_DONE = 0
STATUS_NO_SUCH = 2
STATUS_READ_ONLY = 3

# Board figures from the interface
SPI_BIT_NS = 25.0
SPI_FRAME_SLACK_NS = 300.0          # select, deselect gap and register pipeline
POLL_NS = 537.5                     # one status read of a wait
I2C_TICK_NS = {False: 2_000.0, True: 500.0}
I2C_BIT_SLACK_NS = 60.0             # SCL seen high through the synchronizer

# Testbench models (sim/models/spi_flash.sv and sim/models/i2c_device.sv)
FLASH_ID = (0xEF, 0x40, 0x18)
FLASH_SIZE = 1 << 24
FLASH_SECTOR_NS = 20_000.0
FLASH_BLOCK_NS = 40_000.0
FLASH_PAGE_NS = 8_000.0
DEVICE_ADDRESS = 0x48
DEVICE_REGISTERS = (0x1B40, 0x0000, 0x5000, 0x0A00, 0x0CE4, 0x0123, 0x0000, 0x4850)
DEVICE_READ_ONLY = (0, 4, 5, 7)
DEVICE_STRETCH_NS = 2_000.0


class Unsupported(Exception):
    pass


def in_area(address):
    return AREA_START <= address < AREA_END


def mapped(address):
    if address % 4:
        return False
    return FLASH_DATA <= address < FLASH_DATA + 256 or address in (FLASH_CONTROL, FLASH_ADDRESS, I2C_CONTROL, I2C_DATA)


@dataclass
class Span:
    """When a transfer ends: surely after low, surely by high."""
    low: float = -math.inf
    high: float = -math.inf

    def surely_over(self, time_ns):
        return time_ns >= self.high

    def surely_running(self, time_ns, delay_ns):
        return time_ns + delay_ns < self.low


# Flash and its controller

class Flash:
    def __init__(self):
        self.memory = {}
        self.write_latch = False
        self.busy = Span()          # when the last erase or program ends

    def read(self, address):
        return self.memory.get(address % FLASH_SIZE, 0xFF)

    def status(self, time_ns, delay_ns):
        """Status byte and the bits of it that are certain at a command sent at time_ns."""
        if self.busy.surely_over(time_ns):
            return 0x02 if self.write_latch else 0x00, 0xFF
        if self.busy.surely_running(time_ns, delay_ns):
            return 0x03, 0xFF
        return 0x00, 0xFC


@dataclass
class FlashControl:
    command: int = 0
    length: int = 0
    with_address: bool = False
    write: bool = False
    wait: bool = False
    address: int = 0
    status: int = 0
    status_mask: int = 0xFF
    window: list = field(default_factory=lambda: [None] * 64)
    running: Span = field(default_factory=Span)      # the last transfer
    filling: Span = field(default_factory=Span)      # the last transfer that uses the window

    def value(self):
        return ((self.wait << 27) | (self.write << 26) | (self.with_address << 25) | (self.length << 16)
                | (self.status << 8) | self.command)


def run_flash(control, flash, sent_ns, delay_ns):
    """Run the transfer that a start written at sent_ns describes, against the flash."""
    command = control.command
    length = control.length
    frame_bytes = 1 + (3 if control.with_address else 0) + length
    start = Span(sent_ns, sent_ns + delay_ns)
    deselect = Span(start.low + 8 * frame_bytes * SPI_BIT_NS, start.high + 8 * frame_bytes * SPI_BIT_NS + SPI_FRAME_SLACK_NS)
    address = control.address

    if command != 0x05 and not flash.busy.surely_over(start.low):
        raise Unsupported(f"flash command 0x{command:02x} sent at {sent_ns} ns while the flash may be busy")

    received = None
    if command == 0x9F and not control.write and not control.with_address:
        received = [FLASH_ID[i] if i < 3 else 0x00 for i in range(length)]
    elif command == 0x05 and not control.write and not control.with_address:
        status, mask = flash.status(start.low, deselect.high - start.low)
        if mask != 0xFF and length:
            raise Unsupported(f"status read at {sent_ns} ns meets the end of an erase or program")
        received = [status] * length
    elif command == 0x03 and not control.write and control.with_address:
        received = [flash.read(address + i) for i in range(length)]
    elif command in (0x06, 0x04) and length == 0 and not control.with_address:
        flash.write_latch = command == 0x06
    elif command == 0x02 and control.write and control.with_address and length:
        data = []
        for index in range(length):
            word = control.window[index // 4]
            if word is None:
                raise Unsupported(f"page program at {sent_ns} ns sends a window word the case never set")
            data.append(word >> (24 - 8 * (index % 4)) & 0xFF)
        if flash.write_latch:
            page = address & ~0xFF
            for index, value in enumerate(data):
                at = page | ((address + index) & 0xFF)
                flash.memory[at] = flash.read(at) & value
            flash.busy = Span(deselect.low + FLASH_PAGE_NS, deselect.high + FLASH_PAGE_NS)
            flash.write_latch = False
    elif command in (0x20, 0xD8) and length == 0 and control.with_address:
        if flash.write_latch:
            size = 4096 if command == 0x20 else 65536
            first = address & ~(size - 1)
            for at in [at for at in flash.memory if first <= at < first + size]:
                del flash.memory[at]
            busy_ns = FLASH_SECTOR_NS if command == 0x20 else FLASH_BLOCK_NS
            flash.busy = Span(deselect.low + busy_ns, deselect.high + busy_ns)
            flash.write_latch = False
    else:
        raise Unsupported(f"flash command 0x{command:02x} with these fields is not modelled")

    if received is not None:
        for index in range(0, length, 4):
            group = received[index:index + 4] + [0] * (4 - len(received[index:index + 4]))
            control.window[index // 4] = int.from_bytes(bytes(group), "big")

    end = deselect
    if control.wait:
        # Status reads start after the deselect and end with the first that sees the flash idle
        done_low = max(deselect.low, flash.busy.low) + 16 * SPI_BIT_NS
        done_high = max(deselect.high, flash.busy.high) + 2 * POLL_NS + SPI_FRAME_SLACK_NS
        end = Span(done_low, done_high)
        control.status = 0x02 if flash.write_latch else 0x00
    control.running = end
    if length:
        control.filling = end


# I2C device and master

class Device:
    def __init__(self):
        self.registers = list(DEVICE_REGISTERS)
        self.pointer = 0
        self.write_index = 0
        self.low_half = False

    def address(self, device, read):
        if device != DEVICE_ADDRESS:
            return False
        self.write_index = 0
        self.low_half = False
        return True

    def write(self, value):
        """A written byte, and whether the device acknowledges it."""
        if self.write_index == 0:
            self.pointer = value & 7
            self.write_index = 1
            return True
        if self.pointer in DEVICE_READ_ONLY:
            return False
        if self.write_index == 1:
            self.high_byte = value
            self.write_index = 2
        else:
            self.registers[self.pointer] = (self.high_byte << 8) | value
            self.write_index = 1
        return True

    def read(self):
        value = self.registers[self.pointer]
        byte = value & 0xFF if self.low_half else value >> 8
        self.low_half = not self.low_half
        return byte


@dataclass
class I2cControl:
    device: int = 0
    read: bool = False
    count: int = 0
    start: bool = False
    stop: bool = False
    fast: bool = False
    flags: int = 0
    data: int = 0
    held: bool = False
    addressed: bool = False
    running: Span = field(default_factory=Span)

    def value(self):
        return ((self.fast << 14) | (self.stop << 13) | (self.start << 12) | (self.count << 8)
                | (self.read << 7) | self.device | (self.flags << 16))


def run_i2c(control, device, sent_ns, delay_ns):
    tick = I2C_TICK_NS[control.fast]
    ticks = 0
    bytes_on_bus = 0
    stretch = 0.0
    control.flags = 0
    if control.read:
        control.data = 0
    stop = control.stop
    sending_ok = True
    if control.start:
        ticks += 8 if control.held else 2
        control.held = True
        bytes_on_bus += 1
        control.addressed = device.address(control.device, control.read)
        if not control.addressed:
            control.flags |= 1
            sending_ok = False
            stop = True
        elif control.read:
            stretch = DEVICE_STRETCH_NS
    elif not control.held:
        raise Unsupported(f"I2C operation at {sent_ns} ns without a START on a free bus is not modelled")
    if sending_ok:
        for index in range(control.count):
            bytes_on_bus += 1
            if control.read:
                if not control.addressed:
                    raise Unsupported(f"I2C read at {sent_ns} ns from no device")
                value = device.read()
                control.data |= value << (24 - 8 * index)
            else:
                value = control.data >> (24 - 8 * index) & 0xFF
                if not control.addressed or not device.write(value):
                    control.flags |= 2
                    control.addressed = False
                    stop = True
                    break
    if stop:
        ticks += 8
        control.held = False
        control.addressed = False
    ticks += 45 * bytes_on_bus
    low = sent_ns + ticks * tick
    high = sent_ns + delay_ns + ticks * tick + bytes_on_bus * 9 * I2C_BIT_SLACK_NS + stretch + 500.0
    control.running = Span(low, high)


# Whole case

@dataclass
class HouseRead:
    status: int
    low: int = 0
    mask: int = 0xFFFFFFFF
    note: str = ""


def predict_house(ops, delay_ns):
    """Status and value of every housekeeping operation, keyed by the operation's position."""
    flash = Flash()
    control = FlashControl()
    device = Device()
    i2c = I2cControl()
    results = {}
    for position, op in enumerate(ops):
        address = op.address
        if not in_area(address):
            continue
        sent = op.time_ns
        if not mapped(address):
            results[position] = HouseRead(STATUS_NO_SUCH)
            continue
        write = op.kind == "reg_write"
        is_flash = address < I2C_CONTROL
        running = control.running if is_flash else i2c.running
        guarded = address in (FLASH_CONTROL, FLASH_ADDRESS, I2C_CONTROL, I2C_DATA)

        if write and guarded:
            if running.surely_running(sent, delay_ns):
                results[position] = HouseRead(STATUS_READ_ONLY)
                continue
            if not running.surely_over(sent):
                raise Unsupported(f"write of 0x{address:03x} at {sent} ns may meet a running transfer")

        if address == FLASH_CONTROL:
            if write:
                value = op.value
                control.command = value & 0xFF
                control.length = min(value >> 16 & 0x1FF, 256)
                control.with_address = bool(value >> 25 & 1)
                control.write = bool(value >> 26 & 1)
                control.wait = bool(value >> 27 & 1)
                if value >> 31:
                    run_flash(control, flash, sent, delay_ns)
                results[position] = HouseRead(STATUS_DONE)
            else:
                mask = 0xFFFFFFFF
                busy = 0
                if running.surely_running(sent, delay_ns):
                    busy = 1
                    mask &= ~0xFF00
                elif not running.surely_over(sent):
                    mask &= ~(0xFF00 | 1 << 31 | 1 << 29)
                results[position] = HouseRead(STATUS_DONE, control.value() | busy << 31, mask)
        elif address == FLASH_ADDRESS:
            if write:
                control.address = op.value & 0xFFFFFF
                results[position] = HouseRead(STATUS_DONE)
            else:
                results[position] = HouseRead(STATUS_DONE, control.address)
        elif address < FLASH_DATA + 256:
            index = (address - FLASH_DATA) // 4
            if not control.filling.surely_over(sent):
                raise Unsupported(f"FLASH_DATA access at {sent} ns may meet a transfer that uses the window")
            if write:
                control.window[index] = op.value
                results[position] = HouseRead(STATUS_DONE)
            elif control.window[index] is None:
                results[position] = HouseRead(STATUS_DONE, note="no prediction")
            else:
                results[position] = HouseRead(STATUS_DONE, control.window[index])
        elif address == I2C_CONTROL:
            if write:
                value = op.value
                i2c.device = value & 0x7F
                i2c.read = bool(value >> 7 & 1)
                i2c.count = min(value >> 8 & 7, 4)
                i2c.start = bool(value >> 12 & 1)
                i2c.stop = bool(value >> 13 & 1)
                i2c.fast = bool(value >> 14 & 1)
                if value >> 31:
                    run_i2c(i2c, device, sent, delay_ns)
                results[position] = HouseRead(STATUS_DONE)
            else:
                mask = 0xFFFFFFFF
                busy = 0
                if running.surely_running(sent, delay_ns):
                    busy = 1
                    mask &= ~(7 << 16)
                elif not running.surely_over(sent):
                    mask &= ~(1 << 31 | 7 << 16)
                results[position] = HouseRead(STATUS_DONE, i2c.value() | busy << 31, mask)
        else:
            if write:
                i2c.data = op.value
                results[position] = HouseRead(STATUS_DONE)
            elif not i2c.running.surely_over(sent):
                raise Unsupported(f"I2C_DATA read at {sent} ns may meet a running operation")
            else:
                results[position] = HouseRead(STATUS_DONE, i2c.data)
    return results
