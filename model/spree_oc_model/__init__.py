# ----------------------------------------------------------------------------
# __init__.py : Spree-OC reference and performance models
# ----------------------------------------------------------------------------

from .pipeline import Config, Pipeline
from .workload import MixedWorkload, ScriptedWorkload, SparseWorkload, StreamWorkload
from .regfile import RegisterFileReference
from .register_port import RegisterMap, RegisterPort

__all__ = [
    "Config",
    "Pipeline",
    "MixedWorkload",
    "ScriptedWorkload",
    "SparseWorkload",
    "StreamWorkload",
    "RegisterFileReference",
    "RegisterMap",
    "RegisterPort",
]
