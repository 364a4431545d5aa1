import argparse
import re
import sys


def drop(text, top, ports):
    start = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\s*\(", text)
    if not start:
        sys.exit(f"module {top} not found")
    close = text.index(");", start.end())
    names = [name.strip() for name in text[start.end():close].split(",")]
    kept = [name for name in names if name.lstrip("\\") not in ports]
    if len(names) - len(kept) != len(ports):
        sys.exit(f"ports {ports} not all found in the header of {top}")
    end = text.index("endmodule", close)
    body = text[close:end]
    for port in ports:
        declaration = re.compile(r"\boutput\s+(?:wire\s+)?((?:\[[^\]]+\]\s*)?)\\?" + re.escape(port) + r"\s*;")
        body, count = declaration.subn(lambda match: f"wire {match.group(1)}{port};", body, count=1)
        if count != 1:
            sys.exit(f"no output declaration of {port} in {top}")
    return text[:start.end()] + ", ".join(kept) + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Turn output ports of a netlist's top module into wires.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()
    with open(args.netlist) as netlist:
        sys.stdout.write(drop(netlist.read(), args.top, args.port))


if __name__ == "__main__":
    main()
