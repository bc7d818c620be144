# Build backend for the t2model package: a wheel of the pure-Python package t2model, described by the
# [project] table of pyproject.toml (name, version, description, requires-python, dependencies, scripts)
import base64
import hashlib
import io
import pathlib
import tarfile
import tomllib
import zipfile

HERE = pathlib.Path(__file__).resolve().parent
WHEEL = "Wheel-Version: 1.0\nGenerator: build_backend\nRoot-Is-Purelib: true\nTag: py3-none-any\n"


def project():
    with open(HERE / "pyproject.toml", "rb") as handle:
        return tomllib.load(handle)["project"]


def metadata(table):
    lines = ["Metadata-Version: 2.1", f"Name: {table['name']}", f"Version: {table['version']}",
             f"Summary: {table['description']}", f"Requires-Python: {table['requires-python']}"]
    lines += [f"Requires-Dist: {dependency}" for dependency in table["dependencies"]]
    return "\n".join(lines) + "\n"


def entry_points(table):
    scripts = [f"{name} = {target}" for name, target in table["scripts"].items()]
    return "[console_scripts]\n" + "\n".join(scripts) + "\n"


def record_line(path, data):
    digest = base64.urlsafe_b64encode(hashlib.sha256(data).digest()).rstrip(b"=").decode()
    return f"{path},sha256={digest},{len(data)}"


def get_requires_for_build_wheel(config_settings=None):
    return []


def get_requires_for_build_sdist(config_settings=None):
    return []


def build_wheel(wheel_directory, config_settings=None, metadata_directory=None):
    table = project()
    info = f"{table['name']}-{table['version']}.dist-info"
    files = {f"t2model/{source.name}": source.read_bytes() for source in sorted((HERE / "t2model").glob("*.py"))}
    files[f"{info}/METADATA"] = metadata(table).encode()
    files[f"{info}/WHEEL"] = WHEEL.encode()
    files[f"{info}/entry_points.txt"] = entry_points(table).encode()
    record = [record_line(path, data) for path, data in files.items()] + [f"{info}/RECORD,,"]
    files[f"{info}/RECORD"] = ("\n".join(record) + "\n").encode()
    name = f"{table['name']}-{table['version']}-py3-none-any.whl"
    with zipfile.ZipFile(pathlib.Path(wheel_directory) / name, "w", zipfile.ZIP_DEFLATED) as wheel:
        for path, data in files.items():
            wheel.writestr(path, data)
    return name


def build_sdist(sdist_directory, config_settings=None):
    table = project()
    base = f"{table['name']}-{table['version']}"
    sources = ["pyproject.toml", "build_backend.py", "README.rst"] + sorted(
        str(source.relative_to(HERE)) for source in (HERE / "t2model").glob("*.py"))
    name = f"{base}.tar.gz"
    with tarfile.open(pathlib.Path(sdist_directory) / name, "w:gz") as sdist:
        for source in sources:
            sdist.add(HERE / source, arcname=f"{base}/{source}")
        info = tarfile.TarInfo(f"{base}/PKG-INFO")
        data = metadata(table).encode()
        info.size = len(data)
        sdist.addfile(info, io.BytesIO(data))
    return name
