from dataclasses import dataclass

from . import frontend, polar, rm

TAIL_FORMAT2 = 64
TAIL_FORMAT3 = 360
CHANNEL_COPY = 136
RM_READ = 112
REPORT_STAGE = 80


@dataclass
class Report:
    tag: int
    format: int
    whitened: int
    crc_ok: int
    length: int
    metric: int
    payload: int

    def ports(self):
        """Values of the rpt_* outputs."""
        return {
            "rpt_tag": self.tag,
            "rpt_format": 1 if self.format == 3 else 0,
            "rpt_whitened": self.whitened,
            "rpt_crc_ok": self.crc_ok,
            "rpt_length": self.length,
            "rpt_metric": self.metric,
            "rpt_payload": self.payload,
        }

    @property
    def payload_bits(self):
        return [self.payload >> i & 1 for i in range(self.length)]


@dataclass
class Occasion:
    desc: object
    h: list = None
    g: list = None
    zu: list = None
    zw: list = None
    xu: list = None
    xw: list = None
    llrs_whitened: list = None
    llrs_unwhitened: list = None
    image: dict = None
    inputs_whitened: list = None
    inputs_unwhitened: list = None
    scale_whitened: int = None
    scale_unwhitened: int = None
    result_whitened: object = None
    result_unwhitened: object = None
    report: Report = None


def tail(desc):
    return TAIL_FORMAT2 if desc.format == 2 else TAIL_FORMAT3


def latency(desc):
    """Cycles from the transfer of the last RE to rpt_valid."""
    if desc.polar:
        return tail(desc) + CHANNEL_COPY + 2 * polar.window(desc.log2n) + REPORT_STAGE
    return tail(desc) + RM_READ + REPORT_STAGE


def _payload_word(bits):
    return sum(bit << i for i, bit in enumerate(bits))


def input_scale(inputs):
    """Sum of |r(i)| over a Reed-Muller hypothesis' decoder inputs, the largest |H[w]| they allow."""
    return sum(abs(value) for value in inputs)


def select(desc, whitened, unwhitened, scales=None):
    """Report from the two hypotheses' (payload, crc_ok, metric), and their input scales for Reed-Muller."""
    payload_w, crc_w, metric_w = whitened
    payload_u, crc_u, metric_u = unwhitened
    if desc.polar:
        if crc_w != crc_u:
            use_whitened = bool(crc_w)
        else:
            use_whitened = metric_w <= metric_u
        metric = metric_w if use_whitened else metric_u
        crc_ok = crc_w if use_whitened else crc_u
        reported = min(metric, 255)
    else:
        if scales is None:
            raise ValueError("Reed-Muller selection needs the input scales of both hypotheses")
        scale_w, scale_u = scales
        use_whitened = metric_w * scale_u >= metric_u * scale_w and not (scale_w == 0 and scale_u != 0)
        metric = metric_w if use_whitened else metric_u
        crc_ok = False
        reported = min(metric // 16, 255)
    payload = payload_w if use_whitened else payload_u
    return Report(tag=desc.tag, format=desc.format, whitened=int(use_whitened), crc_ok=int(crc_ok),
                  length=desc.a, metric=reported, payload=_payload_word(payload))


def process(desc, res, matrices, code_maps, trace=False):
    """Every intermediate value of one occasion, and its report."""
    occasion = Occasion(desc)
    dmrs_res = res[:desc.dmrs_count]
    data_res = res[desc.dmrs_count:]
    if len(data_res) != desc.data_count:
        raise ValueError("expected %d REs, got %d" % (desc.dmrs_count + desc.data_count, len(res)))

    occasion.h, occasion.g = frontend.estimate(desc, dmrs_res, matrices)
    occasion.zu, occasion.zw = frontend.combine(desc, occasion.h, occasion.g, data_res)
    if desc.format == 3:
        occasion.xu = frontend.transform_symbols(desc, occasion.zu)
        occasion.xw = frontend.transform_symbols(desc, occasion.zw)
    occasion.llrs_whitened, occasion.llrs_unwhitened = frontend.llr_stream(desc, occasion.zu, occasion.zw)
    occasion.image = frontend.chllr_image(desc, occasion.llrs_whitened, occasion.llrs_unwhitened)
    occasion.inputs_whitened, occasion.inputs_unwhitened = frontend.decoder_inputs(desc, occasion.image)

    if desc.polar:
        frozen, pc = code_maps[desc.code_map]
        results = []
        for inputs in (occasion.inputs_whitened, occasion.inputs_unwhitened):
            results.append(polar.decode(inputs, desc.log2n, frozen, pc, desc.a, trace=trace))
        occasion.result_whitened, occasion.result_unwhitened = results
        hypotheses = [(r.payload, r.crc_ok, r.metric) for r in results]
        scales = None
    else:
        results = [rm.decode(occasion.inputs_whitened, desc.a), rm.decode(occasion.inputs_unwhitened, desc.a)]
        occasion.result_whitened, occasion.result_unwhitened = results
        hypotheses = [(payload, False, metric) for payload, metric in results]
        occasion.scale_whitened = input_scale(occasion.inputs_whitened)
        occasion.scale_unwhitened = input_scale(occasion.inputs_unwhitened)
        scales = (occasion.scale_whitened, occasion.scale_unwhitened)

    occasion.report = select(desc, *hypotheses, scales=scales)
    return occasion


def run(desc, res, matrices, code_maps):
    return process(desc, res, matrices, code_maps).report
