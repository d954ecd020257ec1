"""Bit-exact reference model of the Salalah-PC pulse compressor."""

from .chain import Action, CaseError, CaseModel, CaseResult, Config, Packet
from .ddc import downconvert
from .engine import (BIN_OF_POSITION, PASS_NAMES, BlockResult, convert, digit_reverse, spectrum_rows,
                     transform_block, twiddle)
