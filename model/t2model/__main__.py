# python3 -m t2model: the same as the t2model command
import sys

from t2model.command import main

sys.exit(main())
