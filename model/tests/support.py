from model.compiler import compile_rules
from model.rules import parse_rules
from model.sim import Simulator
from model.tables import Tables


def build(text, maps=4):
    program = compile_rules(parse_rules(text), maps)
    return program, Simulator(Tables.from_writes(program.writes()))


def only_job(simulator, data):
    jobs = [simulator.job(data, anchor, entry) for anchor, entry in simulator.hits(data)]
    assert len(jobs) == 1, jobs
    return jobs[0]
