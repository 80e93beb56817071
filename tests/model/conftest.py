# ============================================================================
# conftest.py : import paths for the model tests
# ============================================================================

import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent.parent / "model"))
sys.path.insert(0, str(HERE))
