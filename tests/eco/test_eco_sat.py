"""Tests of the ECO's exact comparison (flow/eco_sat.py) on small netlists written here.

The cell library is a few cells with Liberty functions, written to a temporary file; the
netlists are two-level circuits whose equality or difference is known by construction.
"""

import itertools
import re
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow"))
from eco_netlist import Design, Simulation, compile_function, read_liberty  # noqa: E402
from eco_sat import Cones, Encoder, compare, cover, isop, truth_table  # noqa: E402

CELLS = [("AND2", ["A", "B"], "(A * B)"), ("OR2", ["A", "B"], "(A + B)"), ("NAND2", ["A", "B"], "(!(A * B))"),
         ("INV", ["A"], "(!A)"), ("BUF", ["A"], "A"), ("AOI21", ["A1", "A2", "B"], "(!((A1 * A2) + B))")]


def liberty_text():
    """A Liberty file of the cells above, one statement a line as the reader takes it."""
    lines = ["library (small) {"]
    for name, inputs, function in CELLS:
        lines.append(f"  cell ({name}) {{")
        for pin in inputs:
            lines += [f"    pin ({pin}) {{", "      direction : input;", "    }"]
        lines += ["    pin (Y) {", "      direction : output;", f'      function : "{function}";', "    }", "  }"]
    lines.append("}")
    return "\n".join(lines) + "\n"


def netlist(inputs, body):
    lines = [f"module top ({', '.join(inputs)}, y);"]
    lines += [f"  input {name};" for name in inputs]
    lines.append("  output y;")
    wires = sorted({item for line in body for item in re.findall(r"\((n\d+)\)", line)})
    lines += [f"  wire {name};" for name in wires]
    lines += [f"  {line}" for line in body]
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# y = a & b | c written two ways, and a wrong copy that drops c
NETLISTS = {
    "plain": netlist("abc", ["AND2 g1 (.A(a), .B(b), .Y(n1));", "OR2 g2 (.A(n1), .B(c), .Y(y));"]),
    "inverted": netlist("abc", ["AOI21 g1 (.A1(b), .A2(a), .B(c), .Y(n1));", "INV g2 (.A(n1), .Y(n2));",
                                "BUF g3 (.A(n2), .Y(y));"]),
    "wrong": netlist("abc", ["NAND2 g1 (.A(a), .B(b), .Y(n1));", "INV g2 (.A(n1), .Y(y));"]),
}


@pytest.fixture(scope="module")
def library(tmp_path_factory):
    folder = tmp_path_factory.mktemp("eco_sat")
    path = folder / "small.lib"
    path.write_text(liberty_text())
    netlists = {}
    for name, text in NETLISTS.items():
        netlists[name] = folder / f"{name}.v"
        netlists[name].write_text(text)
    return read_liberty([path]), netlists


def cones_of(cells, paths, held=None):
    encoder = Encoder(held=held)
    leaves = {}
    result = []
    for path in paths:
        design = Design(path, "top", cells)
        result.append((design, Cones(encoder, Simulation(design, 64, leaves))))
    return result


def test_cover_matches_every_function_of_three_inputs():
    for table in range(256):
        on = isop(table, table, 3)
        off = isop(255 & ~table, 255 & ~table, 3)
        assert cover(on, 3) == table
        assert cover(off, 3) == 255 & ~table


def test_truth_table_of_a_liberty_function():
    function = compile_function("(!((A1 * A2) + B))")
    table, rows = truth_table(*function)
    names = function[1]
    for row in range(rows):
        values = {name: row >> index & 1 for index, name in enumerate(names)}
        expected = int(not ((values["A1"] and values["A2"]) or values["B"]))
        assert table >> row & 1 == expected


def test_equal_netlists_are_proved_equal(library):
    cells, paths = library
    (left, left_cones), (right, right_cones) = cones_of(cells, [paths["plain"], paths["inverted"]])
    verdict, models = compare(left_cones, "y", right_cones, "y")
    assert verdict == "equal"
    assert models is None


def test_a_difference_gives_a_counterexample_that_shows_it(library):
    cells, paths = library
    (left, left_cones), (right, right_cones) = cones_of(cells, [paths["plain"], paths["wrong"]])
    verdict, models = compare(left_cones, "y", right_cones, "y", samples=4, seed="y")
    assert verdict == "differ"
    assert models
    for model in models:
        a, b, c = (model.get(f"port:{name}", 0) for name in "abc")
        assert int(a and b or c) != int(a and b)


def test_a_held_leaf_hides_a_difference_that_needs_it(library):
    cells, paths = library
    (left, left_cones), (right, right_cones) = cones_of(cells, [paths["plain"], paths["wrong"]],
                                                        held={"port:c": 0})
    verdict, _ = compare(left_cones, "y", right_cones, "y")
    assert verdict == "equal"


def test_random_two_level_circuits_agree_with_exhaustive_simulation(library, tmp_path):
    cells, _ = library
    generator = random.Random(7)
    gates = ["AND2", "OR2", "NAND2"]
    verdicts = []
    for trial in range(20):
        texts = []
        for _ in range(2):
            inputs = generator.sample("abcd", 4)
            texts.append(netlist("abcd", [
                f"{generator.choice(gates)} g1 (.A({inputs[0]}), .B({inputs[1]}), .Y(n1));",
                f"{generator.choice(gates)} g2 (.A({inputs[2]}), .B({inputs[3]}), .Y(n2));",
                f"{generator.choice(gates)} g3 (.A(n1), .B(n2), .Y(y));"]))
        paths = []
        for index, text in enumerate(texts):
            paths.append(tmp_path / f"random_{trial}_{index}.v")
            paths[-1].write_text(text)
        (left, left_cones), (right, right_cones) = cones_of(cells, paths)
        verdict, models = compare(left_cones, "y", right_cones, "y")
        values = []
        for path in paths:
            design = Design(path, "top", cells)
            outputs = []
            for row in itertools.product((0, 1), repeat=4):
                forced = {f"port:{name}": (1 if bit else 0) for name, bit in zip("abcd", row)}
                outputs.append(Simulation(design, 1, {}, forced).net("y")[0])
            values.append(outputs)
        assert (verdict == "equal") == (values[0] == values[1]), (trial, texts)
        verdicts.append(verdict)
    # Both outcomes must occur, or the test shows nothing
    assert "equal" in verdicts and "differ" in verdicts, verdicts
