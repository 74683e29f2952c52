import sys
from pathlib import Path

root = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(root / "model"))
sys.path.insert(0, str(root / "tests" / "cases"))
