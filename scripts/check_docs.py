#!/usr/bin/env python3
"""reStructuredText check of the documents."""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

sys.path.insert(0, str(ROOT / "scripts"))
from tally import check, finish  # noqa: E402


def doc_role(name, rawtext, text, lineno, inliner, options=None, content=None):
    from docutils import nodes, utils

    # Resolve the target the way Sphinx does: "title <target>", relative to the
    # document, or absolute from the folder of the documents when it starts with "/".
    text = utils.unescape(text)
    match = re.match(r"^(.*?)\s*<([^<>]+)>$", text, re.S)
    title, target = (match.group(1), match.group(2)) if match else (text, text)
    source = Path(inliner.document["source"]).resolve().parent
    folder = inliner.document.settings.doc_root if target.startswith("/") else source
    path = Path(folder) / (target.lstrip("/") + ".rst")
    if not path.is_file():
        message = inliner.reporter.error(f'Document "{target}" of the :doc: role not found.', line=lineno)
        problem = inliner.problematic(rawtext, rawtext, message)
        return [problem], [message]
    return [nodes.reference(rawtext, title, refuri=target)], []


def parse(path, doc_root):
    from docutils import frontend, utils
    from docutils.parsers.rst import Parser, roles

    roles.register_local_role("doc", doc_role)
    parser = Parser()
    settings = frontend.get_default_settings(Parser)

    # Keep every message out of the stream and collect it from the reporter instead.
    # Syntax highlighting is off so that a missing Pygments does not warn on code blocks.
    settings.report_level = 5
    settings.halt_level = 5
    settings.warning_stream = False
    settings.syntax_highlight = "none"
    settings.doc_root = str(doc_root)

    messages = []
    document = utils.new_document(str(path), settings)
    document.reporter.attach_observer(messages.append)
    parser.parse(path.read_text(encoding="utf-8"), document)
    return [m for m in messages if m["level"] >= 2]


def describe(message, path):
    from docutils import nodes

    paragraphs = [child for child in message.children if isinstance(child, nodes.paragraph)]
    text = paragraphs[0].astext() if paragraphs else message.astext()
    summary = " ".join(text.split())
    line = message.get("line")
    level = {2: "WARNING", 3: "ERROR", 4: "SEVERE"}.get(message["level"], "SEVERE")
    return f"{path}:{line if line else 'line unknown'}: {level}: {summary}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="*", type=Path, help="documents to check, doc/*.rst by default")
    args = parser.parse_args()

    files = args.files or sorted((ROOT / "doc").glob("*.rst"))
    if not files:
        check(False, "no document found")
        return finish()

    # import docutils
    try:
        import docutils
    except ImportError as error:
        check(False, f"docutils not available ({error}); install python3-docutils")
        return finish()
    print(f"checking {len(files)} documents with docutils {docutils.__version__}", flush=True)

    # parse each document
    doc_root = ROOT / "doc"
    for path in files:
        shown = path.resolve().relative_to(ROOT) if path.resolve().is_relative_to(ROOT) else path
        try:
            messages = parse(path, doc_root)
        except Exception as error:
            check(False, f"{shown}: parser stopped ({type(error).__name__}: {error})")
            continue
        for message in messages:
            print("    " + describe(message, shown), flush=True)
        noun = "problem" if len(messages) == 1 else "problems"
        check(not messages, f"{shown}: {len(messages)} {noun}" if messages else str(shown))

    return finish()


if __name__ == "__main__":
    sys.exit(main())
