import importlib.util
import sys
from pathlib import Path

# the model is taken from PYTHONPATH when it is there, so a modified copy can be put under test
if importlib.util.find_spec("paita_model") is None:
    sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
