from .fte_model import *
