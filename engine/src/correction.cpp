#include "dome/correction.h"

#include <algorithm>
#include <cmath>
#include <fstream>
#include <set>
#include <sstream>
#include <vector>

#include "dome/error.h"

namespace dome {

namespace {

struct Reader {
    std::ifstream input;
    std::string path;
    int line = 0;

    std::vector<std::string> next() {
        std::string text;
        while (std::getline(input, text)) {
            ++line;
            size_t hash = text.find('#');
            if (hash != std::string::npos) text.erase(hash);
            std::istringstream stream(text);
            std::vector<std::string> fields;
            std::string token;
            while (stream >> token) fields.push_back(token);
            if (!fields.empty()) return fields;
        }
        return {};
    }
    std::string where() const { return path + ":" + std::to_string(line); }
};

void checkKey(const Problem& problem, const std::vector<std::string>& fields, const std::string& where) {
    if (!problem.sink(fields[1])) throw InputError(where + ": unknown sink " + fields[1]);
    if (std::find(problem.corners.begin(), problem.corners.end(), fields[3]) == problem.corners.end())
        throw InputError(where + ": unknown corner " + fields[3]);
    bool reached = false;
    for (auto& reach : problem.reaches) reached = reached || (reach.sink == fields[1] && reach.mode == fields[2]);
    if (!reached) throw InputError(where + ": sink " + fields[1] + " is not reached in mode " + fields[2]);
}

int graphNode(const std::string& text, const std::string& where) {
    double value = parseNumber(text, where);
    if (value < 0 || value != std::floor(value) || value > 1e9)
        throw InputError(where + ": graph node " + text + " is not a whole number");
    return static_cast<int>(value);
}

void header(Reader& reader, const std::string& format) {
    auto fields = reader.next();
    if (fields.size() != 2 || fields[0] != format) throw InputError(reader.where() + ": expected '" + format + " 1'");
    if (fields[1] != "1") throw InputError(reader.where() + ": unsupported " + format + " version " + fields[1]);
    fields = reader.next();
    if (fields.size() != 5 || fields[0] != "units" || fields[1] != "um" || fields[2] != "ps" || fields[3] != "fF" ||
        fields[4] != "kohm")
        throw InputError(reader.where() + ": units must be 'um ps fF kohm'");
}

}  // namespace

Correction readCorrection(const std::string& path, const Problem& problem) {
    Reader reader;
    reader.path = path;
    reader.input.open(path);
    if (!reader.input) throw InputError("cannot open correction file " + path);
    header(reader, "dome-correction");
    Correction correction;
    bool sawRound = false;
    for (auto fields = reader.next(); !fields.empty(); fields = reader.next()) {
        std::string where = reader.where();
        if (fields[0] == "round") {
            if (fields.size() != 2) throw InputError(where + ": record 'round' takes 1 field");
            correction.round = static_cast<int>(parseNumber(fields[1], where));
            sawRound = true;
        } else if (fields[0] == "measured") {
            if (fields.size() != 6) throw InputError(where + ": record 'measured' takes 5 fields");
            checkKey(problem, fields, where);
            correction.measured[{fields[1], fields[2], fields[3]}] = {parseNumber(fields[4], where),
                                                                      parseNumber(fields[5], where)};
        } else {
            throw InputError(where + ": unknown record '" + fields[0] + "'");
        }
    }
    if (!sawRound) throw InputError(path + ": missing round record");
    return correction;
}

PreviousSolution readPreviousSolution(const std::string& path, const Problem& problem) {
    Reader reader;
    reader.path = path;
    reader.input.open(path);
    if (!reader.input) throw InputError("cannot open previous solution " + path);
    header(reader, "dome-solution");
    PreviousSolution previous;
    static const std::set<std::string> known = {"cell",  "net",  "load",    "wire",   "via",   "inslew", "summary",
                                                "trunk", "miss", "rebuild", "retune", "place", "latest",
                                                "base",  "delta", "shift", "incremental"};
    bool rebuilt = false;
    for (auto fields = reader.next(); !fields.empty(); fields = reader.next()) {
        std::string where = reader.where();
        if (fields[0] == "round") {
            if (fields.size() != 2) throw InputError(where + ": record 'round' takes 1 field");
            previous.round = static_cast<int>(parseNumber(fields[1], where));
        } else if (fields[0] == "predict") {
            if (fields.size() != 6) throw InputError(where + ": record 'predict' takes 5 fields");
            checkKey(problem, fields, where);
            previous.predicted[{fields[1], fields[2], fields[3]}] = {parseNumber(fields[4], where),
                                                                     parseNumber(fields[5], where)};
        } else if (fields[0] == "built") {
            if (fields.size() != 2) throw InputError(where + ": record 'built' takes 1 field");
            previous.built = static_cast<int>(parseNumber(fields[1], where));
        } else if (fields[0] == "rebuild") {
            rebuilt = true;
        } else if (fields[0] == "rule") {
            if (fields.size() != 5) throw InputError(where + ": record 'rule' takes 4 fields");
            previous.rule = fields[1] + " " + fields[2] + " " + fields[3] + " " + fields[4];
        } else if (fields[0] == "anchor") {
            if (fields.size() != 7) throw InputError(where + ": record 'anchor' takes 6 fields");
            checkKey(problem, fields, where);
            Anchor anchor;
            anchor.model = parseNumber(fields[4], where);
            anchor.measured = parseNumber(fields[5], where);
            anchor.gain = parseNumber(fields[6], where);
            if (anchor.gain <= 0) throw InputError(where + ": anchor gain must be positive");
            previous.anchors[{fields[1], fields[2], fields[3]}] = anchor;
        } else if (fields[0] == "knob") {
            if (fields.size() < 6) throw InputError(where + ": record 'knob' takes a net, a merge point and at least two nodes");
            if (std::none_of(problem.nets.begin(), problem.nets.end(),
                             [&](const ClockNet& net) { return net.name == fields[1]; }))
                throw InputError(where + ": unknown net " + fields[1]);
            KnobSide side;
            side.net = fields[1];
            side.x = parseNumber(fields[2], where);
            side.y = parseNumber(fields[3], where);
            for (size_t i = 4; i < fields.size(); ++i) side.path.push_back(graphNode(fields[i], where));
            side.where = where;
            previous.knobs.push_back(side);
        } else if (fields[0] == "knobcell") {
            if (fields.size() != 7) throw InputError(where + ": record 'knobcell' takes 6 fields");
            if (previous.knobs.empty()) throw InputError(where + ": knobcell record before any knob record");
            KnobCell cell;
            cell.node = graphNode(fields[1], where);
            cell.cell = fields[2];
            if (!problem.buffer(cell.cell)) throw InputError(where + ": " + cell.cell + " is not a buffer of the problem");
            cell.x = parseNumber(fields[3], where);
            cell.y = parseNumber(fields[4], where);
            cell.orientation = fields[5];
            if (fields[6] != "stage" && fields[6] != "repeater")
                throw InputError(where + ": knobcell kind must be stage or repeater, not " + fields[6]);
            cell.stage = fields[6] == "stage";
            previous.knobs.back().cells.push_back(cell);
        } else if (!known.count(fields[0])) {
            throw InputError(where + ": unknown record '" + fields[0] + "'");
        }
    }
    if (rebuilt) previous.built = previous.round;
    return previous;
}

}  // namespace dome
