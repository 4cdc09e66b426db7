import re
import sys


def main():
    source, target, top, *ports = sys.argv[1:]
    text = open(source).read()
    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit(f"{source}: no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"{source}: {top} has no port {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    body = text[header.end():]
    for port in ports:
        body, count = re.subn(r"\boutput\b(\s*(?:\[[^\]]*\])?\s*)%s\s*;" % re.escape(port),
                              r"wire\g<1>%s;" % port, body, count=1)
        if count != 1:
            sys.exit(f"{source}: no output declaration of {port}")
    text = text[:header.start()] + f"module {top}({kept});" + body
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
