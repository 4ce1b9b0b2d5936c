from dataclasses import dataclass

NONE = 0
TEMPORARY = 1
ATTRIBUTE = 2
OUTPUT = 2
END_OF_TILE = 3

LANES = 16
SLICES = 4
TEMPORARY_REGISTERS = 512
ATTRIBUTE_ROWS = 256
OUTPUT_ROWS = 256
ATTRIBUTE_BANK = 4
WORD = 0xFFFF_FFFF


@dataclass(frozen=True)
class Operand:
    file: int = NONE
    index: int = 0

    def encode(self):
        return (self.file << 9) | self.index

    @classmethod
    def decode(cls, bits):
        return cls((bits >> 9) & 0x3, bits & 0x1FF)


NO_OPERAND = Operand()


def temporary(index):
    return Operand(TEMPORARY, index)


def attribute(row):
    return Operand(ATTRIBUTE, row)


def output(row):
    return Operand(OUTPUT, row)


@dataclass(frozen=True)
class Instruction:
    task: int
    destination: Operand
    sources: tuple = (NO_OPERAND, NO_OPERAND, NO_OPERAND)
    control: int = 0

    def encode(self):
        word = self.task << 92
        word |= self.destination.encode() << 81
        word |= self.sources[2].encode() << 70
        word |= self.sources[1].encode() << 59
        word |= self.sources[0].encode() << 48
        word |= self.control
        return word

    @classmethod
    def decode(cls, word):
        sources = (
            Operand.decode(word >> 48),
            Operand.decode(word >> 59),
            Operand.decode(word >> 70),
        )
        return cls((word >> 92) & 0xF, Operand.decode(word >> 81), sources, word & ((1 << 48) - 1))

    @property
    def is_marker(self):
        return self.destination.file == END_OF_TILE

    @property
    def mask(self):
        return self.control & 0xFFFF

    @property
    def constant(self):
        return (self.control >> 16) & WORD

    def temporary_sources(self):
        return [source.index for source in self.sources if source.file == TEMPORARY]

    def attribute_rows(self):
        return [source.index for source in self.sources if source.file == ATTRIBUTE]

    def temporary_destination(self):
        if self.destination.file == TEMPORARY:
            return self.destination.index
        return None

    def output_row(self):
        if self.destination.file == OUTPUT:
            return self.destination.index
        return None

    def banks(self):
        result = []
        for source in self.sources:
            if source.file == TEMPORARY:
                result.append(source.index & 0x3)
            elif source.file == ATTRIBUTE:
                result.append(ATTRIBUTE_BANK)
        return result


def marker(task):
    return Instruction(task, Operand(END_OF_TILE, 0))


def control(mask, constant):
    return ((constant & WORD) << 16) | (mask & 0xFFFF)


def routing_tag(instruction, index):
    return (instruction.task << 13) | (index << 11) | instruction.destination.encode()
