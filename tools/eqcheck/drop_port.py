# ----------------------------------------------------------------------
# drop_port.py
# Copy of a netlist without some output ports
# ----------------------------------------------------------------------

import re
import sys


def drop_ports(text, top, ports):
    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if header is None:
        raise SystemExit(f"drop_port: no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit(f"drop_port: {top} has no port {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[: header.start(1)] + kept + text[header.end(1) :]

    # The port's net stays, as a plain wire that nothing reads
    for port in ports:
        text, count = re.subn(
            r"^(\s*)output(\s+\[[^\]]*\])?\s+%s\s*;" % re.escape(port),
            lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};",
            text,
            count=1,
            flags=re.M,
        )
        if count != 1:
            raise SystemExit(f"drop_port: no output declaration of {port}")
    return text


def main():
    if len(sys.argv) < 5:
        raise SystemExit("usage: drop_port.py NETLIST OUTPUT TOP PORT..")
    source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as stream:
        text = stream.read()
    with open(target, "w") as stream:
        stream.write(drop_ports(text, top, ports))


if __name__ == "__main__":
    main()
