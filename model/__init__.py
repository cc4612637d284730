from .buckets import QUEUE, TENANT, admitted, charge, rate, reappend_window, refill, wait_ticks
from .qsch_slice import SliceModel, TimeBase
from .qsch_top import BlockModel
