from .instruction import Instruction, Operand, attribute, control, marker, output, routing_tag, temporary
from .schedule import CycleModel, predict
from .store import AttributeWrite, Beat, RegisterStore, acceptance_order, tile_crc, tile_sum, workload_alu
from .workload import sequential_stream, task_program
