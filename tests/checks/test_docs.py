import pathlib
import subprocess
import sys

import pytest

DOCS = sorted(pathlib.Path(__file__).resolve().parents[2].glob("doc/*.rst"))


def parse(path):
    return subprocess.run([sys.executable, "-m", "docutils", "--report=2", "--halt=2", str(path), "/dev/null"],
                          capture_output=True, text=True)


@pytest.mark.parametrize("path", DOCS, ids=[p.name for p in DOCS])
def test_document_parses_without_warning(path):
    result = parse(path)
    assert result.returncode == 0, result.stderr


def test_shifted_table_cell_is_caught(tmp_path):
    bad = tmp_path / "bad.rst"
    bad.write_text("==== =========\n"
                   "Name Text\n"
                   "==== =========\n"
                   "a     one\n"
                   "     two\n"
                   "==== =========\n")
    assert parse(bad).returncode != 0


def test_documents_found():
    assert len(DOCS) >= 5
