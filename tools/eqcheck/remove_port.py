import re
import sys


def main():
    source, target, top, *ports = sys.argv[1:]
    text = open(source).read()
    start = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if not start:
        sys.exit(f"no module {top} in {source}")
    end = text.index("endmodule", start.end())
    body = text[start.start():end]
    for port in ports:
        header, _, rest = body.partition(";")
        name = re.escape(port)
        header, count = re.subn(rf",\s*{name}\s*(?=,|\))|(?<=\()\s*{name}\s*(,|(?=\)))", "", header)
        declaration = rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;"
        rest, declared = re.subn(declaration, rf"\1wire\2{port};", rest, flags=re.M)
        if count != 1 or declared != 1:
            sys.exit(f"{port} is not an output of {top} in {source}")
        body = header + ";" + rest
    open(target, "w").write(text[:start.start()] + body + text[end:])


if __name__ == "__main__":
    main()
