import sys

from .checks import run_all

sys.exit(run_all())
