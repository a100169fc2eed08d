# Bit-exact reference model of the Arboga-IWF slice

import sys
from dataclasses import dataclass, field

FORWARD, BYPASS, PUNT, ERROR = 0, 1, 2, 3
DISPOSITION_NAMES = ("FORWARD", "BYPASS", "PUNT", "ERROR")

BEAT_BYTES = 64
HEADER_BYTES = 64
MAX_INNER_LENGTH = 65485
GTPU_PORT = 2152

KNOWN_EXTENSIONS = (0x40, 0x81, 0x82, 0x83, 0x84, 0x85, 0xC0)
WAY_POLYNOMIALS = (0x211, 0x259, 0x2D1, 0x36D)
WAYS = 4
BUCKETS = 512
PROFILE_ROWS = 1024

# register map
REG_ID = 0x0000
REG_WINDOW = 0x0004
REG_OUTER_SMAC_HI = 0x0008
REG_OUTER_SMAC_LO = 0x000C
REG_INNER_SMAC_HI = 0x0010
REG_INNER_SMAC_LO = 0x0014
REG_ENCAP = 0x0018
REG_COUNT = (0x0020, 0x0024, 0x0028, 0x002C)
REG_LEP_ADDR = tuple(0x0100 + 4 * i for i in range(8))
REG_LEP_VALID = 0x0120
REG_INNER_DMAC_HI = tuple(0x0140 + 8 * i for i in range(8))
REG_INNER_DMAC_LO = tuple(0x0144 + 8 * i for i in range(8))
PROFILE_BASE = 0x4000
MAP_BASE = 0x8000

ID_VALUE = 0x49570001
ENCAP_RESET = 0x12B50040

# writable registers: address -> (mask, reset)
RW_REGISTERS = {
    REG_OUTER_SMAC_HI: (0x0000FFFF, 0),
    REG_OUTER_SMAC_LO: (0xFFFFFFFF, 0),
    REG_INNER_SMAC_HI: (0x0000FFFF, 0),
    REG_INNER_SMAC_LO: (0xFFFFFFFF, 0),
    REG_ENCAP: (0xFFFF00FF, ENCAP_RESET),
    REG_LEP_VALID: (0x000000FF, 0),
}
for _i in range(8):
    RW_REGISTERS[REG_LEP_ADDR[_i]] = (0xFFFFFFFF, 0)
    RW_REGISTERS[REG_INNER_DMAC_HI[_i]] = (0x0000FFFF, 0)
    RW_REGISTERS[REG_INNER_DMAC_LO[_i]] = (0xFFFFFFFF, 0)

ENTRY_MASK = (1 << 46) - 1
MASK32 = 0xFFFFFFFF


class ModelError(Exception):
    pass


# checksums and hashes

def crc16_flow(data):
    crc = 0xFFFF
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            if crc & 0x8000:
                crc = ((crc << 1) ^ 0x1021) & 0xFFFF
            else:
                crc = (crc << 1) & 0xFFFF
    return crc


def way_hash(way, teid, endpoint):
    key = ((teid & MASK32) << 3) | (endpoint & 7)
    polynomial = WAY_POLYNOMIALS[way] & 0x1FF
    register = 0
    for bit in range(34, -1, -1):
        feedback = ((register >> 8) ^ (key >> bit)) & 1
        register = (register << 1) & 0x1FF
        if feedback:
            register ^= polynomial
    return register


def way_hashes(teid, endpoint):
    return tuple(way_hash(way, teid, endpoint) for way in range(WAYS))


def ones_complement_sum(data):
    if len(data) % 2:
        data = bytes(data) + b"\x00"
    total = 0
    for i in range(0, len(data), 2):
        total += (data[i] << 8) | data[i + 1]
        total = (total & 0xFFFF) + (total >> 16)
    return total


def ipv4_checksum(header):
    return ~ones_complement_sum(header) & 0xFFFF


# row layouts

def map_entry(teid, endpoint, profile, valid=True):
    return (int(valid) << 45) | ((teid & MASK32) << 13) | ((endpoint & 7) << 10) | (profile & 0x3FF)


def map_row(entry0=0, entry1=0, reserved=0):
    return (entry0 & ENTRY_MASK) | ((entry1 & ENTRY_MASK) << 64) | reserved


MAP_RESERVED_MASK = ((1 << 128) - 1) ^ (ENTRY_MASK | (ENTRY_MASK << 64))


def map_address(way, bucket, word=0):
    return MAP_BASE + 16 * (BUCKETS * way + bucket) + 4 * word


def profile_address(index, word=0):
    return PROFILE_BASE + 16 * index + 4 * word


@dataclass
class Profile:
    vtep_ip: int = 0
    vtep_mac: int = 0
    vni: int = 0
    dscp: int = 0
    source_select: int = 0
    mac_select: int = 0
    ttl_select: int = 0
    spare_copy: int = 0
    reserved: int = 0

    def row(self):
        return ((self.vtep_ip & MASK32)
                | (self.vtep_mac & 0xFFFFFFFFFFFF) << 32
                | (self.vni & 0xFFFFFF) << 80
                | (self.dscp & 0x3F) << 104
                | (self.source_select & 7) << 110
                | (self.mac_select & 7) << 113
                | (self.ttl_select & 1) << 116
                | (self.spare_copy & 1) << 117
                | (self.reserved & 0x3FF) << 118)

    @classmethod
    def from_row(cls, row):
        return cls(vtep_ip=row & MASK32,
                   vtep_mac=(row >> 32) & 0xFFFFFFFFFFFF,
                   vni=(row >> 80) & 0xFFFFFF,
                   dscp=(row >> 104) & 0x3F,
                   source_select=(row >> 110) & 7,
                   mac_select=(row >> 113) & 7,
                   ttl_select=(row >> 116) & 1,
                   spare_copy=(row >> 117) & 1,
                   reserved=(row >> 118) & 0x3FF)


# beats and frames

@dataclass
class Beat:
    data: bytes
    sop: bool = False
    eop: bool = False
    empty: int = 0
    gap: int = 0
    disp: int = 0


def frame_beats(frame, gap=0):
    if not frame:
        raise ModelError("a frame holds at least one byte")
    count = (len(frame) + BEAT_BYTES - 1) // BEAT_BYTES
    padded = bytes(frame) + bytes(count * BEAT_BYTES - len(frame))
    beats = []
    for i in range(count):
        beats.append(Beat(data=padded[i * BEAT_BYTES:(i + 1) * BEAT_BYTES],
                          sop=(i == 0), eop=(i == count - 1),
                          empty=count * BEAT_BYTES - len(frame) if i == count - 1 else 0,
                          gap=gap if i == 0 else 0))
    return beats


@dataclass
class InnerFields:
    source: bytes
    destination: bytes
    protocol: int
    source_port: int
    destination_port: int
    ttl: int
    tos: int

    def hash_input(self):
        return (self.source + self.destination + bytes([self.protocol])
                + self.source_port.to_bytes(2, "big") + self.destination_port.to_bytes(2, "big"))


@dataclass
class Hit:
    way: int
    bucket: int
    entry: int
    profile_index: int


@dataclass
class Parse:
    disposition: int
    step: int
    endpoint: int = None
    teid: int = 0
    header_length: int = None
    inner_length: int = None
    inner_version: int = None
    fields: InnerFields = None
    flow_hash: int = None
    hit: Hit = None


@dataclass
class FrameRecord:
    disposition: int
    parse: Parse
    closed: bool
    in_bytes: int
    in_beats: int
    out_beats: int
    inner_sent: int = None


@dataclass
class StartSnapshot:
    endpoint: int
    teid: int
    hit: Hit
    profile_row: int


class IwfModel:
    def __init__(self, window=48):
        if window not in range(24, 65, 4):
            raise ModelError("PARSE_WINDOW_BYTES must be 24 to 64 in steps of 4")
        self.window = window
        self.profiles = [None] * PROFILE_ROWS
        self.staging = [None, None, None]
        self.frames = []
        self.reset()

    # core reset

    def reset(self):
        self.registers = {address: reset for address, (mask, reset) in RW_REGISTERS.items()}
        self.counters = [0, 0, 0, 0]
        self.map = [[0] * BUCKETS for _ in range(WAYS)]
        self.open_beats = None
        self.open_start = None

    # register port

    def write(self, address, data):
        address &= 0xFFFC
        data &= MASK32
        if address >= PROFILE_BASE:
            word = (address >> 2) & 3
            if word < 3:
                self.staging[word] = data
                return
            if None in self.staging:
                raise ModelError("row commit at 0x%04x with staged words never written" % address)
            row = (data << 96) | (self.staging[2] << 64) | (self.staging[1] << 32) | self.staging[0]
            self._store_row(address, row)
        elif address in RW_REGISTERS:
            self.registers[address] = data & RW_REGISTERS[address][0]

    def read(self, address):
        address &= 0xFFFC
        if address >= PROFILE_BASE:
            return (self._load_row(address) >> (32 * ((address >> 2) & 3))) & MASK32
        if address == REG_ID:
            return ID_VALUE
        if address == REG_WINDOW:
            return self.window
        if address in REG_COUNT:
            return self.counters[REG_COUNT.index(address)]
        return self.registers.get(address, 0)

    def _store_row(self, address, row):
        if address >= MAP_BASE:
            index = (address - MAP_BASE) >> 4
            self.map[index // BUCKETS][index % BUCKETS] = row
        else:
            self.profiles[(address - PROFILE_BASE) >> 4] = row

    def _load_row(self, address):
        if address >= MAP_BASE:
            index = (address - MAP_BASE) >> 4
            return self.map[index // BUCKETS][index % BUCKETS]
        row = self.profiles[(address - PROFILE_BASE) >> 4]
        if row is None:
            raise ModelError("profile row at 0x%04x read before it was written" % address)
        return row

    # register fields

    def lep_addr(self, index):
        return self.registers[REG_LEP_ADDR[index]]

    def inner_dmac(self, index):
        return (self.registers[REG_INNER_DMAC_HI[index]] << 32) | self.registers[REG_INNER_DMAC_LO[index]]

    @property
    def outer_smac(self):
        return (self.registers[REG_OUTER_SMAC_HI] << 32) | self.registers[REG_OUTER_SMAC_LO]

    @property
    def inner_smac(self):
        return (self.registers[REG_INNER_SMAC_HI] << 32) | self.registers[REG_INNER_SMAC_LO]

    @property
    def encap_ttl(self):
        return self.registers[REG_ENCAP] & 0xFF

    @property
    def encap_port(self):
        return self.registers[REG_ENCAP] >> 16

    # endpoint match and tunnel lookup

    def match_endpoint(self, address):
        valid = self.registers[REG_LEP_VALID]
        for i in range(8):
            if (valid >> i) & 1 and self.lep_addr(i) == address:
                return i
        return None

    def lookup(self, teid, endpoint):
        for way in range(WAYS):
            bucket = way_hash(way, teid, endpoint)
            row = self.map[way][bucket]
            for entry in range(2):
                value = (row >> (64 * entry)) & ENTRY_MASK
                if (value >> 45) & 1 and (value >> 13) & MASK32 == teid and (value >> 10) & 7 == endpoint:
                    return Hit(way, bucket, entry, value & 0x3FF)
        return None

    # ingress frame tracking

    def process(self, stream):
        if isinstance(stream, (bytes, bytearray)):
            stream = frame_beats(stream)
        output = []
        for beat in stream:
            output.extend(self.accept(beat))
        return output

    def accept(self, beat):
        if len(beat.data) != BEAT_BYTES:
            raise ModelError("a beat holds 64 bytes")
        if self.open_beats is None:
            if not beat.sop:
                return []
            self.open_beats = [beat]
            first = beat.data
            if beat.eop:
                first = first[:BEAT_BYTES - beat.empty].ljust(BEAT_BYTES, b"\x00")
            self.open_start = self._start_lookup(first)
            return self._finish(closed=False) if beat.eop else []
        if beat.sop:
            # The start beat becomes the open frame's last beat, full, and starts nothing.
            self.open_beats.append(Beat(data=beat.data, eop=True, empty=0))
            return self._finish(closed=True)
        self.open_beats.append(beat)
        return self._finish(closed=False) if beat.eop else []

    def _start_lookup(self, first):
        endpoint = self.match_endpoint(int.from_bytes(first[30:34], "big"))
        teid = int.from_bytes(first[46:50], "big")
        if endpoint is None:
            return StartSnapshot(None, teid, None, None)
        hit = self.lookup(teid, endpoint)
        row = None
        if hit is not None:
            row = self.profiles[hit.profile_index]
        return StartSnapshot(endpoint, teid, hit, row)

    def _finish(self, closed):
        beats, start = self.open_beats, self.open_start
        self.open_beats = self.open_start = None
        length = BEAT_BYTES * len(beats) - beats[-1].empty
        frame = b"".join(beat.data for beat in beats)[:length]
        parse = self.classify(frame, start)
        disposition = parse.disposition
        inner_sent = None

        if disposition == FORWARD:
            begin = 42 + parse.header_length
            inner = frame[begin:begin + parse.inner_length]
            inner_sent = len(inner)
            if start.profile_row is None:
                raise ModelError("tunnel hit on profile %d, which was never written" % parse.hit.profile_index)
            data = self.build_header(parse, Profile.from_row(start.profile_row)) + inner
            if inner_sent < parse.inner_length:
                disposition = ERROR
        else:
            data = frame
        if closed:
            disposition = ERROR

        output = frame_beats(data)
        output[-1].disp = disposition
        self.counters[disposition] = (self.counters[disposition] + 1) & MASK32
        self.frames.append(FrameRecord(disposition, parse, closed, length, len(beats), len(output), inner_sent))
        return output

    # recognition

    def classify(self, frame, start=None):
        if start is None:
            start = self._start_lookup(frame[:BEAT_BYTES].ljust(BEAT_BYTES, b"\x00"))

        def byte(offset):
            return frame[offset] if offset < len(frame) else 0

        def number(offset, count):
            return int.from_bytes(bytes(byte(offset + i) for i in range(count)), "big")

        endpoint = start.endpoint
        if number(12, 2) != 0x0800 or byte(14) >> 4 != 4 or endpoint is None:
            return Parse(BYPASS, 1)
        if byte(23) != 17:
            return Parse(BYPASS, 2, endpoint)
        if byte(14) & 0xF != 5:
            return Parse(PUNT, 3, endpoint)
        if byte(20) & 0x20 or number(20, 2) & 0x1FFF:
            return Parse(PUNT, 4, endpoint)
        if number(36, 2) != GTPU_PORT:
            return Parse(BYPASS, 5, endpoint)
        flags = byte(42)
        if flags >> 5 != 1 or not flags & 0x10:
            return Parse(PUNT, 6, endpoint)
        if byte(43) != 255:
            return Parse(PUNT, 7, endpoint)

        teid = number(46, 4)
        header_length = self.walk_chain(byte)
        if header_length is None:
            return Parse(PUNT, 8, endpoint, teid)

        inner = 42 + header_length
        version = byte(inner) >> 4
        inner_length = number(44, 2) - (header_length - 8)
        parse = Parse(PUNT, 9, endpoint, teid, header_length, inner_length, version)
        if version not in (4, 6):
            return parse
        base = 20 if version == 4 else 40
        if inner_length < base or inner_length > MAX_INNER_LENGTH:
            return parse
        if len(frame) < inner + base:
            parse.step = 10
            return parse

        parse.fields = self.inner_fields(byte, inner, version)
        parse.flow_hash = crc16_flow(parse.fields.hash_input())
        parse.hit = start.hit
        if start.hit is None:
            parse.step = 11
            return parse
        parse.disposition, parse.step = FORWARD, 12
        return parse

    def walk_chain(self, byte):
        flags = byte(42)
        if not flags & 0x07:
            return 8
        header_length = 12
        next_type = byte(53) if flags & 0x04 else 0
        while next_type:
            if next_type & 0x80 and next_type not in KNOWN_EXTENSIONS:
                return None
            if header_length >= self.window:
                return None
            length = byte(42 + header_length)
            if length == 0:
                return None
            header_length += 4 * length
            if header_length > self.window:
                return None
            next_type = byte(42 + header_length - 1)
        return header_length

    @staticmethod
    def inner_fields(byte, s, version):
        def take(offset, count):
            return bytes(byte(offset + i) for i in range(count))

        if version == 4:
            protocol = byte(s + 9)
            with_ports = protocol in (6, 17) and byte(s) & 0xF == 5
            ports = take(s + 20, 4) if with_ports else bytes(4)
            return InnerFields(source=bytes(12) + take(s + 12, 4),
                               destination=bytes(12) + take(s + 16, 4),
                               protocol=protocol,
                               source_port=int.from_bytes(ports[:2], "big"),
                               destination_port=int.from_bytes(ports[2:], "big"),
                               ttl=byte(s + 8), tos=byte(s + 1))
        protocol = byte(s + 6)
        ports = take(s + 40, 4) if protocol in (6, 17) else bytes(4)
        return InnerFields(source=take(s + 8, 16), destination=take(s + 24, 16),
                           protocol=protocol,
                           source_port=int.from_bytes(ports[:2], "big"),
                           destination_port=int.from_bytes(ports[2:], "big"),
                           ttl=byte(s + 7), tos=((byte(s) & 0xF) << 4) | (byte(s + 1) >> 4))

    # header built for FORWARD

    def build_header(self, parse, profile):
        inner_length = parse.inner_length
        ttl = parse.fields.ttl if profile.ttl_select else self.encap_ttl

        ip = bytearray(20)
        ip[0] = 0x45
        ip[1] = profile.dscp << 2
        ip[2:4] = (50 + inner_length).to_bytes(2, "big")
        ip[6:8] = (0x4000).to_bytes(2, "big")
        ip[8] = ttl
        ip[9] = 17
        ip[12:16] = self.lep_addr(profile.source_select).to_bytes(4, "big")
        ip[16:20] = profile.vtep_ip.to_bytes(4, "big")
        ip[10:12] = ipv4_checksum(ip).to_bytes(2, "big")

        udp = ((0xC000 | (parse.flow_hash & 0x3FFF)).to_bytes(2, "big")
               + self.encap_port.to_bytes(2, "big")
               + (30 + inner_length).to_bytes(2, "big")
               + bytes(2))
        vxlan = b"\x08\x00\x00\x00" + profile.vni.to_bytes(3, "big") + b"\x00"
        ethertype = b"\x08\x00" if parse.inner_version == 4 else b"\x86\xdd"

        header = (profile.vtep_mac.to_bytes(6, "big") + self.outer_smac.to_bytes(6, "big") + b"\x08\x00"
                  + bytes(ip) + udp + vxlan
                  + self.inner_dmac(profile.mac_select).to_bytes(6, "big")
                  + self.inner_smac.to_bytes(6, "big") + ethertype)
        assert len(header) == HEADER_BYTES
        return header


# self-test

def _crc9_by_division(key, polynomial):
    remainder = key << 9
    divisor = 0x200 | (polynomial & 0x1FF)
    for bit in range(43, 8, -1):
        if (remainder >> bit) & 1:
            remainder ^= divisor << (bit - 9)
    return remainder


def self_test(corrupt=False):
    failures = []

    def check(name, got, expected):
        status = "ok  " if got == expected else "FAIL"
        print("%s %-44s got 0x%04x expected 0x%04x" % (status, name, got, expected))
        if got != expected:
            failures.append(name)

    # The corrupt run flips one input bit in each check, so every line must fail.
    flip = 1 if corrupt else 0

    example = (bytes(12) + bytes([10, 0, 0, 1]) + bytes(12) + bytes([10, 0, 0, 2])
               + bytes([0x11, 0x04, 0xD2, 0x00, 0x50]))
    example = bytes([example[0] ^ flip]) + example[1:]
    check("flow hash, CRC-16 check string", crc16_flow(bytes([b"123456789"[0] ^ flip]) + b"23456789"), 0x29B1)
    check("flow hash, specification example", crc16_flow(example), 0x0ED8)

    rfc1071 = bytes([0x00, 0x01 ^ flip, 0xF2, 0x03, 0xF4, 0xF5, 0xF6, 0xF7])
    check("one's-complement sum, RFC 1071 example", ones_complement_sum(rfc1071), 0xDDF2)
    header = bytes.fromhex("450000730000400040110000c0a80001c0a800c7")
    header = bytes([header[0] ^ flip]) + header[1:]
    check("IPv4 header checksum", ipv4_checksum(header), 0xB861)

    check("way 0 hash of TEID 0, endpoint 1", way_hash(0, 0, 1 ^ (flip << 1)), 0x011)
    check("way 0 hash of TEID 0, endpoint 2", way_hash(0, 0, 2 ^ flip), 0x022)
    key = (0x00001234 << 3) | 2
    for way in range(WAYS):
        check("way %d hash of TEID 0x1234, endpoint 2" % way,
              way_hash(way, 0x00001234 ^ flip, 2), _crc9_by_division(key, WAY_POLYNOMIALS[way]))

    if failures:
        print("self-test failed: %d of the checks" % len(failures))
        return False
    print("self-test passed")
    return True


if __name__ == "__main__":
    if sys.argv[1:] not in ([], ["--corrupt"]):
        sys.exit("usage: python3 -m model.iwf_model [--corrupt]")
    passed = self_test(corrupt=sys.argv[1:] == ["--corrupt"])
    sys.exit(0 if passed else 1)
